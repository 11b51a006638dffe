#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py
# Fits the wire capacitance per micron of each routing layer to an extraction
# ============================================================================
# Reads the routed DEF of a run and the SPEF that sign-off extracted from it
# at each corner, and fits, by least squares over every routed signal net of
# at least 20 um, the net's extracted capacitance to its routed length on
# each layer. The result is a Tcl file of set_layer_rc and set_wire_rc
# commands, one set for each corner, which the flow's hook scripts source
# after the platform's values, so that repair before routing estimates
# wires with the capacitance that sign-off extracts. Resistance keeps the
# platform's values, read from its setRC.tcl (PLATFORM_DIR).
#
# Usage: fit_layer_rc.py DEF OUT.tcl CORNER=SPEF [CORNER=SPEF ...] --run NAME
import os
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MIN_LENGTH = 20.0


def read_def_lengths(path):
    """Routed length in um of each net on each layer."""
    lengths = {}
    net = None
    in_nets = False
    units = None
    seg = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)"
                     r"\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
    with open(path) as f:
        for line in f:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            s = line.strip()
            if s.startswith("- "):
                net = s.split()[1].replace("\\", "")
                lengths[net] = {}
                continue
            m = seg.search(s)
            if m and net is not None:
                layer, x1, y1, x2, y2 = m.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                d = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                lengths[net][layer] = lengths[net].get(layer, 0.0) + d / units
    if units is None or not lengths:
        sys.exit(f"fit_layer_rc: no units or no routed nets in {path}")
    return lengths


def read_spef_caps(path):
    """Total capacitance in pF of each net, scaled by the file's C_UNIT."""
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                if parts[2] != "PF":
                    sys.exit(f"fit_layer_rc: unexpected C_UNIT in {path}: {line.strip()}")
                scale = float(parts[1])
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, name, cap = line.split()[:3]
                caps[names.get(name, name).replace("\\", "")] = float(cap)
            elif in_map and line.startswith("*") and line.count(" ") == 1:
                key, name = line.split()
                names[key] = name
    if scale is None or not caps:
        sys.exit(f"fit_layer_rc: no C_UNIT or no nets in {path}")
    return {n: c * scale for n, c in caps.items()}


def solve(a, b):
    """Gaussian elimination with partial pivoting."""
    n = len(b)
    m = [row[:] + [b[i]] for i, row in enumerate(a)]
    for c in range(n):
        p = max(range(c, n), key=lambda r: abs(m[r][c]))
        if abs(m[p][c]) < 1e-12:
            sys.exit("fit_layer_rc: singular fit (a layer without routed length)")
        m[c], m[p] = m[p], m[c]
        for r in range(n):
            if r != c:
                f = m[r][c] / m[c][c]
                for k in range(c, n + 1):
                    m[r][k] -= f * m[c][k]
    return [m[i][n] / m[i][i] for i in range(n)]


def fit(lengths, caps):
    ata = [[0.0] * len(LAYERS) for _ in LAYERS]
    atb = [0.0] * len(LAYERS)
    total_len = total_cap = 0.0
    count = 0
    for net, cap in caps.items():
        per_layer = lengths.get(net)
        if not per_layer:
            continue
        length = sum(per_layer.values())
        if length < MIN_LENGTH:
            continue
        x = [per_layer.get(layer, 0.0) for layer in LAYERS]
        for i in range(len(LAYERS)):
            atb[i] += x[i] * cap
            for j in range(len(LAYERS)):
                ata[i][j] += x[i] * x[j]
        total_len += length
        total_cap += cap
        count += 1
    if count == 0:
        sys.exit("fit_layer_rc: no net in both the DEF and the SPEF")
    per_um = solve(ata, atb)
    if any(c <= 0 for c in per_um):
        sys.exit(f"fit_layer_rc: non-positive fit {per_um}")
    return per_um, total_cap / total_len, count


def platform_resistance(path):
    """The platform's signal and layer resistances, which the fit keeps."""
    signal = None
    layers = {}
    with open(path) as f:
        for line in f:
            words = line.split()
            if len(words) > 2 and words[0] == "set_layer_rc" and "-layer" in words:
                layers[words[words.index("-layer") + 1]] = words[words.index("-resistance") + 1]
            elif words[:2] == ["set_wire_rc", "-signal"]:
                signal = words[words.index("-resistance") + 1]
    missing = [l for l in LAYERS if l not in layers]
    if signal is None or missing:
        sys.exit(f"fit_layer_rc: {path} gives no resistance for {missing or 'signal wires'}")
    return signal, layers


def main(argv):
    if "--run" not in argv or len(argv) < 5:
        sys.exit(__doc__ or "usage: fit_layer_rc.py DEF OUT.tcl CORNER=SPEF ... --run NAME")
    run = argv[argv.index("--run") + 1]
    args = [a for i, a in enumerate(argv) if a != "--run" and (i == 0 or argv[i - 1] != "--run")]
    def_path, out_path, pairs = args[0], args[1], args[2:]
    platform = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2"), "setRC.tcl")
    signal_res, layer_res = platform_resistance(platform)
    lengths = read_def_lengths(def_path)
    lines = [
        "# " + "=" * 76,
        "# layer_rc.tcl",
        "# Wire capacitance per layer and corner, fitted to sign-off's extraction",
        "# " + "=" * 76,
        f"# Generated by flow/scripts/fit_layer_rc.py from run {run}: its routed DEF",
        "# and sign-off's SPEF at each corner. Do not edit; run the generator again.",
        "# Capacitance in pF/um; resistance keeps the platform's values (its setRC.tcl).",
    ]
    for pair in pairs:
        corner, spef = pair.split("=", 1)
        per_um, mean, count = fit(lengths, read_spef_caps(spef))
        lines.append(f"# {corner}: {count} nets, mean {mean * 1000:.4f} fF/um")
        for layer, c in zip(LAYERS, per_um):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} "
                         f"-resistance {layer_res[layer]} -capacitance {c:.4e}")
        lines.append(f"set_wire_rc -corner {corner} -signal -resistance {signal_res} -capacitance {mean:.4e}")
        print(f"{corner}: " + ", ".join(f"{l} {c * 1000:.4f}" for l, c in zip(LAYERS, per_um))
              + f" fF/um; mean {mean * 1000:.4f} over {count} nets")
    with open(out_path, "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1:])
