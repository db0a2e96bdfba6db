"""Sets the ss Liberty model of each port beside flat timing (scripts/views_compare.tcl)."""
import re, sys
views, flat_report = sys.argv[1], sys.argv[2]
# With "bare" the flat run had no clock uncertainty (VIEWS_COMPARE_BARE=1 in views_compare.tcl).
setup_uncertainty = 0.0 if sys.argv[3:] == ["bare"] else 0.4
lib = open(f"{views}/tnr_top_ss_100C_1v60.lib").read()
def pin_block(name):
    start = lib.index(f'pin("{name}")')
    depth = 0
    for i in range(start, len(lib)):
        if lib[i] == "{": depth += 1
        elif lib[i] == "}":
            depth -= 1
            if depth == 0: return lib[start:i]
def groups(block):
    out = []
    for m in re.finditer(r"timing\(\) \{", block):
        depth = 0
        for i in range(m.start(), len(block)):
            if block[i] == "{": depth += 1
            elif block[i] == "}":
                depth -= 1
                if depth == 0: out.append(block[m.start():i]); break
    return out
def values(group, table):
    m = re.search(table + r"\([^)]*\) \{(.*?)\}", group, re.S)
    if not m: return None
    idx = re.search(r'index_1\("([^"]*)"\)', m.group(1))
    vals = [float(v) for v in re.search(r'values\("([^"]*)"\)', m.group(1)).group(1).split(",")]
    if not idx: return vals[0]
    xs = [float(v) for v in idx.group(1).split(",")]
    x = 0.020
    for k in range(len(xs) - 1):
        if xs[k] <= x <= xs[k+1]:
            return vals[k] + (vals[k+1]-vals[k])*(x-xs[k])/(xs[k+1]-xs[k])
T = {"clk": 13.333, "apb_pclk": 20.0}
for line in open(flat_report):
    f = line.split()
    name, direction, delay = f[1], f[2], f[3]
    slack, port_arr, end_arr = float(f[5]), float(f[7]), float(f[9])
    block = pin_block(name)
    model = {}
    for g in groups(block):
        kind = re.search(r"timing_type : (\w+)", g).group(1)
        rel = re.search(r'related_pin : "(\w+)"', g).group(1)
        if kind in ("setup_rising", "hold_rising"):
            model[kind] = max(v for v in (values(g, "rise_constraint"), values(g, "fall_constraint")) if v is not None)
        if kind == "rising_edge":
            model[kind] = max(values(g, "cell_rise"), values(g, "cell_fall"))
            model["min_edge"] = min(values(g, "cell_rise"), values(g, "cell_fall"))
    period = T["apb_pclk" if name.startswith("apb") else "clk"]
    if direction == "input" and delay == "max":
        flat = period - setup_uncertainty - slack - port_arr
        print(f"{name:16s} setup flat {flat:7.3f} model {model.get('setup_rising', float('nan')):7.3f}")
    elif direction == "input":
        flat = port_arr - slack
        print(f"{name:16s} hold  flat {flat:7.3f} model {model.get('hold_rising', float('nan')):7.3f}")
    elif delay == "max":
        print(f"{name:16s} c2q max flat {end_arr:7.3f} model {model['rising_edge']:7.3f}")
    else:
        print(f"{name:16s} c2q min flat {end_arr:7.3f} model {model['min_edge']:7.3f}")
