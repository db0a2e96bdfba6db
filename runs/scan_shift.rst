Scan shift simulation
=====================

``scripts/scan_shift.sh NETLIST`` flushes every scan chain of a flat
``tnr_top`` netlist in Icarus Verilog. Without an argument it takes the final
netlist, ``build/tnr/results/sky130hd/tnr/base/6_final.v``. The flow has not
reached that stage yet, so every run below is on a netlist written from the
clock-tree database.

How the check works
-------------------

- ``tests/scan/trace_chains.py`` follows each ``scan_out[k]`` back through
  buffers, inverters, scan flops (Q to SCD) and the lockup latch (Q to D)
  until it reaches a port. The number of flops on the way is the chain's
  length. The trace fails a chain that starts at another port, meets any
  other cell or a constant, shares a flop with another chain or holds no
  flop. It also counts the flops that lie on no chain.
- The trace writes the lengths into an include file of the bench
  ``tests/scan/tnr_scan_shift_tb.sv``, under ``build/scan-shift/``.
- The bench drives ``clk`` and ``apb_pclk`` from one 25 MHz tester clock
  (40 ns) and holds ``scan_en``, ``test_mode``, ``rst_n`` and ``apb_presetn``
  at 1. Each chain gets 8 header bits that carry its index, then a 16-bit
  LFSR sequence with a seed of its own. The bench shifts for twice the longest
  chain plus 64 cycles.
- ``scan_out[k]`` is sampled 5 ns before each rising edge. From cycle N on,
  where N is the chain's length, every sample must equal the bit shifted in
  N cycles earlier, so the first bit is expected after exactly N cycles. An
  X or Z fails the same way as a wrong value.
- Cells are the kit's functional models. Only the flops and latches carry
  ``UNIT_DELAY`` (1 ns), so the clock tree has no delay and shift has no race
  between tree branches. The SRAMs use the patched run-time copy of the
  OpenRAM models, as in the four-state run.

The script prints one line for each chain and a last line. It exits non-zero
when any chain fails, when flops lie outside the chains, or when a tool,
model or netlist is missing, the trace cannot read the netlist, the
compilation fails or the simulation runs past ``SCAN_SHIFT_SECONDS``
(1200 s by default).

Run on the clock-tree netlist
-----------------------------

The database is ``4_cts.odb`` of the flow in ``build/tnr`` (MD5
``71ad272ffd1b6a44e34fbe8599631444``), built on the placement of run r4, whose
RTL is that of commit 89faf89. Its clock-tree step ran at commit 3662fa2 with
settings that were in the work tree but not committed, so the database is
named by its sum.
We copied it to ``build/scan-shift/`` and wrote the netlist there in
``openroad -no_splash -threads 2 -exit``:

.. code-block:: tcl

   read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
   read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
   read_lef build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
   read_lef build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef
   read_db build/scan-shift/4_cts.odb

   # Masters without a signal pin (taps, fill, decap) are left out, as the flow does for 6_final.v.
   set physical {}
   foreach lib [[ord::get_db] getLibs] {
     foreach master [$lib getMasters] {
       set signal 0
       foreach mterm [$master getMTerms] {
         if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
       }
       if {!$signal} { lappend physical [$master getName] }
     }
   }
   write_verilog -remove_cells $physical build/scan-shift/4_cts.v

``scripts/scan_shift.sh build/scan-shift/4_cts.v`` then gave::

    SCAN-SHIFT PASS chain 0: 924 flops, 988 bits checked
    SCAN-SHIFT PASS chain 1: 924 flops, 988 bits checked
    SCAN-SHIFT PASS chain 2: 924 flops, 988 bits checked
    SCAN-SHIFT PASS chain 3: 924 flops, 988 bits checked
    SCAN-SHIFT PASS chain 4: 924 flops, 988 bits checked
    SCAN-SHIFT PASS chain 5: 923 flops, 989 bits checked
    SCAN-SHIFT PASS chain 6: 923 flops, 989 bits checked
    SCAN-SHIFT PASS chain 7: 923 flops, 989 bits checked
    SCAN-SHIFT PASS 8 chains, 7389 flops, 7907 bits checked

The netlist holds 7,389 flops, all on the chains, and chain 0 passes through
its lockup latch. The run took 127 s and 455 MB on one thread (Icarus 13),
most of it in ``vvp``. Tracing and compiling take about 7 s.

Broken chains
-------------

Three copies of ``4_cts.v`` were each edited in one place by a short Python
string replacement, which requires the old text to occur exactly once:

.. list-table::
   :header-rows: 1

   * - copy
     - edit
     - caught by
   * - ``broken_swap.v``
     - the SCD nets of the 401st flop before ``scan_out`` in chains 2 and 5
       exchanged: ``u_regfile/g_channel[0].g_word[14].active[3]$_DFF_P_``
       takes ``chroma_table[505]`` and
       ``u_regfile/g_channel[1].g_word[12].active[25]$_DFF_P_`` takes
       ``u_regfile/g_channel[0].g_word[12].shadow[2]``
     - trace and simulation
   * - ``broken_scd.v``
     - SCD of ``u_regfile/g_channel[0].g_word[24].shadow[15]$_DFF_P_``
       (chain 3) tied to ``1'b0``
     - trace
   * - ``broken_sce.v``
     - SCE of ``u_blend/ref_s10[19]$_DFF_P_`` (chain 6) tied to ``1'b0``
     - simulation

With the links swapped, each chain carries the other's header from bit 2 on::

    SCAN-SHIFT FAIL chain 2: 923 flops, bit 2 (cycle 925) is 1, expected 0, 490 of 989 bits wrong, starts at scan_in[5], not scan_in[2]
    SCAN-SHIFT FAIL chain 5: 924 flops, bit 2 (cycle 926) is 0, expected 1, 489 of 988 bits wrong, starts at scan_in[2], not scan_in[5]
    SCAN-SHIFT FAIL 2 of 8 chains

A tied SCD leaves chain 3 without a source, so it is not simulated, and its
first 523 flops lie on no chain::

    SCAN-SHIFT FAIL chain 3: not simulated, u_regfile/g_channel[0].g_word[24].shadow[15]$_DFF_P_ has its scan input tied to 1'b0
    SCAN-SHIFT FAIL 1 of 8 chains, 523 of 7389 flops in no chain (first u_line_delay/g_bank[0].first_q[11]$_DFF_P_)

A tied SCE is invisible to the trace. The flop then loads its functional
input, and the first bit out of chain 6 is already wrong::

    SCAN-SHIFT FAIL chain 6: 923 flops, bit 0 (cycle 923) is 1, expected 0, 513 of 989 bits wrong
    SCAN-SHIFT FAIL 1 of 8 chains

The other chains passed in each case, and each run exited with status 1.
The script also failed, as it must, on a missing netlist
(``SCAN-SHIFT FAIL missing netlist .../6_final.v``), on a netlist cut off
in the middle (``cannot trace the chains``) and with
``SCAN_SHIFT_SECONDS=10`` (``simulation failed or ran past 10 s``).

Not covered
-----------

- The final netlist does not exist yet. The script must be run again on
  ``6_final.v`` once the flow has finished.
- The simulation has no delays, so it shows the connection and the shift
  function only. Shift timing at 25 MHz, hold included, is checked by
  sign-off in the mode ``shift``.
- Capture is not simulated, and there is no ATPG or fault coverage.
