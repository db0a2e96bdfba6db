Global-route probes after a stock clock tree
============================================

Two probes looked at routability beyond placement before the clock-tree and
routing hooks exist. Both used the stock ORFS ``cts`` and ``grt`` steps with
the project's ``flow/config.mk``, 6 and 8 threads. Neither is a result of the
flow, and neither went on to detailed routing.

g1: r3 placement
----------------

A copy of the r3 databases (RTL 19a189e). The stock tree took 98 s. Global
routing on met1 to met4 with no layer adjustment could not reach zero
overflow in its 30 congestion iterations and ran extra ones::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    ...
    met1            858791        187222           21.80%             0 /  0 /  0
    met4            341311         39678           11.63%             0 /  0 /  0
    Total          2474720        478409           19.33%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4229424 um
    [INFO GRT-0303] Global routing runtime = 00:14:06

The average use is low, so the overflow was local. The ``repair_design`` that
follows in the stock step then rerouted each net that it touched, printed
``GRT-0273`` (clock non-default rules dropped to reduce congestion) for
hundreds of gated clock nets of the register file and the unpacker, and had
not finished after 70 minutes, so it was stopped.

g2: r4 placement
----------------

The r4 databases (``make cts route`` on ``build/tnr``). Global routing again
went into extra iterations, in rounds of up to 30 that restarted several
times (102 extra iterations in all), without reaching zero overflow. It was
stopped after about 11 minutes to free the cores for CI.

What follows
------------

- The register file's table words (one clock gate per word) and the four
  sigma lookups meet in one dense cluster, and the SRAM pin edges leave one or
  two vertical tracks: both are the hot spots of the flow's own probe without
  a tree.
- The clock-tree hook must drop the non-default rule on the many short gated
  nets and set per-layer adjustments before global routing, and the repair
  after global routing must run on a route without overflow. These go into
  the routing stage.
