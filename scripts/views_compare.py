"""Sets a Liberty model of each port beside flat timing (scripts/views_compare.tcl).

usage: views_compare.py VIEWS FLAT_REPORT [bare] [--corner CORNER] [--model MODEL_REPORT]

"table" is the model's own table read here at the SDC's 0.020 pF. OpenSTA loads a model's
output pin with that load and the pin's own capacitance as well, so with --model the figures
of scripts/views_model_timing.tcl (the model timed as a cell) are set beside them as "sta".
"""
import argparse, re, sys
parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("flat_report")
parser.add_argument("bare", nargs="?", choices=["bare"])
parser.add_argument("--corner", default="ss_100C_1v60")
parser.add_argument("--model")
args = parser.parse_args()
views, flat_report = args.views, args.flat_report
# With "bare" the flat run had no clock uncertainty (VIEWS_COMPARE_BARE=1 in views_compare.tcl).
setup_uncertainty = 0.0 if args.bare else 0.4
lib = open(f"{views}/tnr_top_{args.corner}.lib").read()
sta = {}
if args.model:
    for line in open(args.model):
        f = line.split()
        if f and f[0] == "MODEL":
            if len(f) != 5:
                sys.exit(f"VIEWS-COMPARE FAIL unparsed line in {args.model}: {line.strip()}")
            sta[(f[1], f[3])] = float(f[4])
    if not sta:
        sys.exit(f"VIEWS-COMPARE FAIL no MODEL line in {args.model}")
def sta_figure(name, delay):
    if not args.model:
        return ""
    if (name, delay) not in sta:
        sys.exit(f"VIEWS-COMPARE FAIL no MODEL figure for {name} {delay} in {args.model}")
    return f" sta {sta[(name, delay)]:7.3f}"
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
rows = 0
for line in open(flat_report):
    f = line.split()
    if len(f) != 14 or f[0] != "FLAT":
        sys.exit(f"VIEWS-COMPARE FAIL unparsed line in {flat_report}: {line.strip()}")
    rows += 1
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
        print(f"{name:16s} setup flat {flat:7.3f} table {model.get('setup_rising', float('nan')):7.3f}{sta_figure(name, delay)}")
    elif direction == "input":
        flat = port_arr - slack
        print(f"{name:16s} hold  flat {flat:7.3f} table {model.get('hold_rising', float('nan')):7.3f}{sta_figure(name, delay)}")
    elif delay == "max":
        print(f"{name:16s} c2q max flat {end_arr:7.3f} table {model['rising_edge']:7.3f}{sta_figure(name, delay)}")
    else:
        print(f"{name:16s} c2q min flat {end_arr:7.3f} table {model['min_edge']:7.3f}{sta_figure(name, delay)}")
if rows == 0:
    sys.exit(f"VIEWS-COMPARE FAIL no FLAT line in {flat_report}")
