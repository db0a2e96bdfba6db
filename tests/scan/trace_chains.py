import argparse
import re
import sys

CHAINS = 8

# CELL CLASSES
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__\w*df\w*_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df\w*_\d+$")
LATCH = re.compile(r"^sky130_fd_sc_hd__dl\w*_\d+$")
MACRO = re.compile(r"^sky130_sram_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z", "dout0", "dout1"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s]")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def net_name(parts):
    """Join the tokens of one net reference (a name, an escaped name or a bit select)."""
    name = parts[0]
    if name.startswith("\\"):
        name = name[1:]
    if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
        return f"{name}[{parts[2]}]"
    if len(parts) != 1:
        raise NetlistError(f"unexpected net reference {' '.join(parts)}")
    return name


def split_top(parts, separator):
    """Split a token list at separators that are not inside brackets or braces."""
    groups, current, depth = [], [], 0
    for token in parts:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == separator and depth == 0:
            groups.append(current)
            current = []
        else:
            current.append(token)
    groups.append(current)
    return groups


def read_netlist(path):
    with open(path) as handle:
        stream = tokens(handle.read())

    modules = [i for i, token in enumerate(stream) if token == "module"]
    if len(modules) != 1:
        raise NetlistError(f"{len(modules)} modules, a flat netlist has one")
    statements = split_top(stream[modules[0]:], ";")

    ports = {}
    instances = {}
    assigns = []
    for statement in statements[1:]:
        if not statement or statement == ["endmodule"]:
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                width = int(names[1]) - int(names[3]) + 1
                names = names[5:]
            for name in split_top(names, ","):
                name = net_name(name)
                if width == 1:
                    ports[name] = head
                else:
                    for bit in range(width):
                        ports[f"{name}[{bit}]"] = head
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            target, source = split_top(statement[1:], "=")
            assigns.append((net_name(target), source))
        else:
            master, name = head, net_name([statement[1]])
            body = statement[2:]
            if not body or body[0] != "(" or body[-1] != ")":
                raise NetlistError(f"cannot read the instance {name}")
            pins = {}
            for connection in split_top(body[1:-1], ","):
                if not connection:
                    continue
                if connection[0] != "." or connection[2] != "(" or connection[-1] != ")":
                    raise NetlistError(f"cannot read a pin of {name}")
                value = connection[3:-1]
                if not value:
                    continue
                if value[0] == "{":
                    pins[connection[1]] = [net_name(bit) if not re.match(r"\d+'", bit[0]) else bit[0]
                                           for bit in split_top(value[1:-1], ",")]
                elif re.match(r"\d+'", value[0]):
                    pins[connection[1]] = value[0]
                else:
                    pins[connection[1]] = net_name(value)
            instances[name] = (master, pins)
    return ports, instances, assigns


def drivers_of(ports, instances, assigns):
    drivers = {}

    def add(net, driver):
        if net in drivers:
            raise NetlistError(f"net {net} has two drivers, {drivers[net][0]} and {driver[0]}")
        drivers[net] = driver

    for name, (master, pins) in instances.items():
        for pin, value in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            if isinstance(value, list):
                for bit in value:
                    add(bit, (name, pin))
            else:
                add(value, (name, pin))
    for target, source in assigns:
        if len(source) == 1 and re.match(r"\d+'", source[0]):
            add(target, ("assign", source[0]))
        else:
            add(target, ("assign", net_name(source)))
    for port, direction in ports.items():
        if direction == "input":
            add(port, ("port", port))
    return drivers


def trace(chain, ports, instances, drivers):
    """Follow scan_out[chain] back to a port. Returns flops, inversion, source and a problem."""
    net = f"scan_out[{chain}]"
    if ports.get(net) != "output":
        return [], 0, None, f"the netlist has no output {net}"
    flops, inversion, seen = [], 0, set()
    while True:
        if net in seen:
            return flops, inversion, None, f"loop at net {net}"
        seen.add(net)
        if net not in drivers:
            return flops, inversion, None, f"net {net} has no driver"
        name, pin = drivers[net]
        if name == "port":
            return flops, inversion, pin, None
        if name == "assign":
            if re.match(r"\d+'", pin):
                return flops, inversion, None, f"net {net} is tied to {pin}"
            net = pin
            continue
        master, pins = instances[name]
        if BUFFER.search(master) and pin == "X":
            net = pins.get("A")
        elif INVERTER.search(master) and pin == "Y":
            net = pins.get("A")
            inversion ^= 1
        elif SCAN_FLOP.match(master) and pin in ("Q", "Q_N"):
            flops.append(name)
            inversion ^= pin == "Q_N"
            net = pins.get("SCD")
        elif LATCH.match(master) and pin == "Q":
            net = pins.get("D")
        else:
            return flops, inversion, None, f"pin {pin} of {master} {name} is in the path"
        if net is None:
            return flops, inversion, None, f"{name} has no scan input connected"
        if re.match(r"\d+'", net):
            return flops, inversion, None, f"{name} has its scan input tied to {net}"


def verilog_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat tnr_top netlist.")
    parser.add_argument("netlist")
    parser.add_argument("include")
    arguments = parser.parse_args()

    try:
        ports, instances, assigns = read_netlist(arguments.netlist)
        drivers = drivers_of(ports, instances, assigns)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"trace: cannot read {arguments.netlist}: {error}")
        return 1

    # CHAINS
    lengths, inversions, problems = [], [], []
    owner = {}
    for chain in range(CHAINS):
        flops, inversion, source, problem = trace(chain, ports, instances, drivers)
        if problem is None and source != f"scan_in[{chain}]":
            problem = f"starts at {source}, not scan_in[{chain}]"
        for flop in flops:
            if flop in owner and problem is None:
                problem = f"shares {flop} with chain {owner[flop]}"
            owner.setdefault(flop, chain)
        if problem is None and not flops:
            problem = "holds no flop"
        # A chain that does not reach a port has no defined length, so it is not simulated.
        length = len(flops) if source is not None else 0
        lengths.append(length)
        inversions.append(inversion)
        problems.append(problem or "")
        print(f"trace chain {chain}: {len(flops)} flops from {source or 'no port'}"
              + (", inverted" if inversion else "") + (f"; {problem}" if problem else ""))

    # FLOPS OUTSIDE THE CHAINS
    flops = [name for name, (master, _) in instances.items() if FLOP.match(master)]
    outside = [name for name in flops if name not in owner]
    print(f"trace: {len(flops)} flops in the netlist, {len(outside)} in no chain"
          + (f", first {outside[0]}" if outside else ""))
    macros = sorted(name for name, (master, _) in instances.items() if MACRO.match(master))

    with open(arguments.include, "w") as handle:
        handle.write(f"// Generated by tests/scan/trace_chains.py from {arguments.netlist}\n")
        # Icarus takes no unpacked array parameters, so the figures of each chain are functions.
        for function, kind, values in (("chain_length", "int", lengths),
                                       ("chain_inverted", "bit", inversions),
                                       ("chain_problem", "string", map(verilog_string, problems))):
            handle.write(f"function automatic {kind} {function}(input int chain);\n  case (chain)\n")
            for chain, value in enumerate(values):
                handle.write(f"    {chain}: return {value};\n")
            default = '""' if kind == "string" else "0"
            handle.write(f"    default: return {default};\n  endcase\nendfunction\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")
        handle.write(f"localparam int FLOPS = {len(flops)};\n")
        handle.write(f"localparam int OUTSIDE = {len(outside)};\n")
        handle.write(f"localparam string FIRST_OUTSIDE = {verilog_string(outside[0] if outside else '')};\n")
        for macro in macros:
            handle.write(f"defparam dut.\\{macro} .VERBOSE = 0;\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
