import re
import sys

import klayout.db as kdb

# sky130 metal layers li1 to met5, with their label (5) and pin (16) datatypes
PIN_LAYERS = {(layer, datatype) for layer in range(67, 73) for datatype in (5, 16)}

failures = 0


def report(ok, check, detail):
    global failures
    if not ok:
        failures += 1
    print(f"VIEWS-CHECK {'ok' if ok else 'FAIL'} {check}: {detail}", flush=True)


def sample(names, count=8):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return " ".join(names[:count]) + more


def module_ports(path, module):
    """Port bits and directions of one module of a Verilog netlist."""
    ports = {}
    found = False
    with open(path) as netlist:
        for line in netlist:
            if not found:
                found = re.match(rf"\s*module\s+\\?{module}\s*\(", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return found, ports


def lef_macros(path):
    macros = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                macros[macro][pin] = {"use": "SIGNAL", "shapes": 0}
            elif words[0] == "USE" and pin:
                macros[macro][pin]["use"] = words[1]
            elif words[0] in ("RECT", "POLYGON") and pin:
                macros[macro][pin]["shapes"] += 1
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return macros


def main(views):
    # NETLIST
    found, ports = module_ports(f"{views}/tnr_top.v", "tnr_top")
    report(found and len(ports) > 0, "netlist", f"tnr_top.v has module tnr_top with {len(ports)} port bits")
    if not ports:
        return

    # ABSTRACT
    macros = lef_macros(f"{views}/tnr_top.lef")
    report(list(macros) == ["tnr_top"], "lef macro", f"MACRO {' '.join(macros) or 'none'}")
    pins = macros.get("tnr_top", {})
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = set(pins) - supplies
    missing = set(ports) - signals
    extra = signals - set(ports)
    report(not missing and not extra, "lef pins",
           f"{len(signals)} signal pins, {len(missing)} ports without a pin{': ' + sample(missing) if missing else ''}, "
           f"{len(extra)} pins without a port{': ' + sample(extra) if extra else ''}, supplies {' '.join(sorted(supplies))}")
    empty = {name for name in signals if pins[name]["shapes"] == 0}
    report(not empty, "lef pin shapes", f"{len(empty)} signal pins without a shape{': ' + sample(empty) if empty else ''}")

    # LAYOUT
    layout = kdb.Layout()
    layout.read(f"{views}/tnr_top.gds")
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == ["tnr_top"], "gds top cell", " ".join(tops) or "none")
    labels = set()
    if tops:
        top = layout.cell(tops[0])
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in PIN_LAYERS:
                continue
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                labels.add(shape.text_string)
    missing = set(ports) - labels
    extra = labels - set(ports) - supplies
    report(not missing and not extra, "gds pin labels",
           f"{len(labels & set(ports))} port labels on the pin layers, {len(missing)} ports without a label"
           f"{': ' + sample(missing) if missing else ''}, {len(extra)} other labels{': ' + sample(extra) if extra else ''}")

    # REFERENCE NETLIST
    found, reference = module_ports(f"{views}/tnr_top_ihp.v", "tnr_top")
    missing = set(ports) - set(reference)
    extra = set(reference) - set(ports)
    turned = {name for name in set(ports) & set(reference) if ports[name] != reference[name]}
    report(found and not missing and not extra and not turned, "ihp netlist",
           f"module tnr_top {'found' if found else 'missing'}, {len(reference)} port bits, "
           f"{len(missing)} missing{': ' + sample(missing) if missing else ''}, "
           f"{len(extra)} extra{': ' + sample(extra) if extra else ''}, "
           f"{len(turned)} of another direction{': ' + sample(turned) if turned else ''}")


if __name__ == "__main__":
    main(sys.argv[1])
    print(f"VIEWS-CHECK DONE physical, {failures} failed", flush=True)
    sys.exit(1 if failures else 0)
