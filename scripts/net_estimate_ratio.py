#!/usr/bin/env python3
"""Global-route estimate against extraction of the routed chip, net by net.

Reads two tables of flow/report_net_estimate.tcl (global routes with the
estimate's layer RC, routed chip with its extraction), their wire lengths by
layer, the SPEF of the routed chip and the ECO's list of long-net drivers.
Splits each net's ratio of extracted to estimated wire capacitance into three
factors whose product is that ratio:

  detour   routed length / global-route length
  layers   estimate's capacitance per um on the routed layer mix
           / the same on the global route's layer mix
  model    extracted wire capacitance / estimate's model on the routed wires

and fits the capacitance per um of each layer that the extraction gives on
the routed wires (least squares over the nets, ground and coupling together).
"""

import argparse
import random
import statistics
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_table(path):
    rows = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        for line in f:
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            row.setdefault("master", "")
            for key in ("loads",):
                row[key] = int(row[key])
            for key in ("pin_cap", "wire_cap", "slew", "hpwl", "far"):
                row[key] = float(row[key])
            # SPEF names carry no escapes; the database's do
            row["net"] = row["net"].replace("\\", "")
            row["driver"] = row["driver"].replace("\\", "")
            rows[row["net"]] = row
    return rows


def read_wires(path):
    """Length by layer (um) and via count, from the router's report file."""
    wires = {}
    with open(path) as f:
        f.readline()
        for line in f:
            fields = line.split()
            if len(fields) < 4 + len(LAYERS):
                continue
            # tool: net total #pins #vias layer lengths...
            net = fields[1].replace("\\", "")
            wires[net] = {
                "total": float(fields[2]),
                "vias": int(fields[4]),
                "layers": [float(x) for x in fields[5:5 + len(LAYERS)]],
            }
    return wires


def read_spef_caps(path, wanted):
    """Total and coupling capacitance (fF) of the wanted nets."""
    names = {}
    caps = {}
    scale = 1000.0
    with open(path) as f:
        section = None
        net = None
        for line in f:
            if line.startswith("*C_UNIT"):
                unit = line.split()[2]
                scale = {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, ref, total = line.split()
                name = names.get(ref, ref)
                net = name if name in wanted else None
                if net:
                    caps[net] = {"total": float(total) * scale, "coupling": 0.0}
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = "net"
            elif section == "map" and line[:1] == "*" and line[1:2].isdigit():
                ref, name = line.split(maxsplit=1)
                names[ref] = name.strip().replace("\\", "")
            elif section == "cap" and net:
                fields = line.split()
                if len(fields) == 4:
                    caps[net]["coupling"] += float(fields[3]) * scale
    return caps


def parse_rc(path):
    """Capacitance per um (fF) of each layer, from set_layer_rc lines."""
    per_um = {}
    with open(path) as f:
        for line in f:
            fields = line.split()
            if fields[:2] == ["set_layer_rc", "-layer"] and "-capacitance" in fields:
                per_um[fields[2]] = float(fields[fields.index("-capacitance") + 1]) * 1000.0
    return per_um


def read_cap_limits(path):
    """Largest max_capacitance (fF) of each cell's pins, else the default."""
    import re
    text = open(path).read()
    default = float(re.search(r"default_max_capacitance\s*:\s*([\d.]+)", text).group(1)) * 1000.0
    limits = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        limits[match.group(1)] = match.end()
    names = sorted(limits, key=limits.get)
    result = {}
    for i, name in enumerate(names):
        end = limits[names[i + 1]] if i + 1 < len(names) else len(text)
        found = [float(x) * 1000.0 for x in re.findall(r"max_capacitance\s*:\s*([\d.]+)", text[limits[name]:end])]
        result[name] = max(found) if found else default
    return result, default


def median(values):
    return statistics.median(values) if values else float("nan")


def quantile(values, q):
    if not values:
        return float("nan")
    values = sorted(values)
    return values[min(len(values) - 1, int(q * len(values)))]


def fit_per_um(nets, wires, caps):
    """Least squares, through the origin, of wire capacitance on length by layer."""
    import numpy
    used = [i for i, layer in enumerate(LAYERS) if layer not in ("Metal1", "TopMetal2")]
    a = []
    b = []
    for net in nets:
        lengths = wires[net]["layers"]
        a.append([lengths[i] for i in used] + [wires[net]["vias"]])
        b.append(caps[net])
    solution, *_ = numpy.linalg.lstsq(numpy.array(a), numpy.array(b), rcond=None)
    fit = {LAYERS[i]: solution[k] for k, i in enumerate(used)}
    fit["via"] = solution[-1]
    return fit


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--global-table", required=True)
    parser.add_argument("--global-wires", required=True)
    parser.add_argument("--routed-table", required=True)
    parser.add_argument("--routed-wires", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--long-nets", required=True, help="the ECO's list of drivers (instance pin)")
    parser.add_argument("--rc", required=True, help="layer RC of the estimate (setRC.tcl)")
    parser.add_argument("--sample", type=int, default=2000, help="unlisted nets in the sample")
    parser.add_argument("--out", required=True, help="per-net table to write")
    parser.add_argument("--calibrated-table", help="global routes with the calibrated layer RC")
    parser.add_argument("--liberty", help="library of the repair's limits (output pins' max_capacitance)")
    parser.add_argument("--bar-cap", type=float, default=240.0, help="fF, the ECO's capacitance bar")
    parser.add_argument("--bar-slew", type=float, default=1.9, help="ns, the ECO's transition bar")
    args = parser.parse_args()

    est = read_table(args.global_table)
    ext = read_table(args.routed_table)
    gwires = read_wires(args.global_wires)
    rwires = read_wires(args.routed_wires)
    model = parse_rc(args.rc)
    model_per_um = [model.get(layer, float("nan")) for layer in LAYERS]

    drivers = {line.strip().replace("\\", "") for line in open(args.long_nets) if line.strip()}
    common = [n for n in est if n in ext and n in gwires and n in rwires]
    listed = [n for n in common if est[n]["driver"] in drivers]
    missing = sorted(d for d in drivers if d not in {est[n]["driver"] for n in common})
    unlisted = [n for n in common if est[n]["driver"] not in drivers]
    random.seed(1)
    sample = random.sample(unlisted, min(args.sample, len(unlisted)))
    # the unlisted nets nearest the bar: every one above 100 fF or 1.0 ns extracted
    near = [n for n in unlisted if ext[n]["wire_cap"] + ext[n]["pin_cap"] > 100 or ext[n]["slew"] > 1.0]
    wanted = set(common)
    spef = read_spef_caps(args.spef, wanted)

    def model_cap(lengths):
        return sum(length * c for length, c in zip(lengths, model_per_um) if length > 0)

    def factors(net):
        g = gwires[net]
        r = rwires[net]
        glen = sum(g["layers"])
        rlen = sum(r["layers"])
        if glen <= 0 or rlen <= 0:
            return None
        g_cap = model_cap(g["layers"])
        r_cap = model_cap(r["layers"])
        c_est = est[net]["wire_cap"]
        c_ext = ext[net]["wire_cap"]
        if c_est <= 0 or r_cap <= 0:
            return None
        coupling = spef.get(net, {}).get("coupling", float("nan"))
        return {
            "glen": glen, "rlen": rlen,
            "detour": rlen / glen,
            "layers": (r_cap / rlen) / (g_cap / glen),
            "model": c_ext / r_cap,
            "wire_ratio": c_ext / c_est,
            "total_ratio": (c_ext + ext[net]["pin_cap"]) / (c_est + est[net]["pin_cap"]),
            "slew_ratio": ext[net]["slew"] / est[net]["slew"] if est[net]["slew"] > 0 else float("nan"),
            "estimate_vs_layer_model": c_est / g_cap,
            "coupling_share": coupling / c_ext if c_ext > 0 else float("nan"),
            "hpwl_ratio": glen / est[net]["hpwl"] if est[net]["hpwl"] > 0 else float("nan"),
            "upper_share_g": sum(g["layers"][4:]) / glen,
            "upper_share_r": sum(r["layers"][4:]) / rlen,
        }

    table = {n: factors(n) for n in set(listed) | set(sample) | set(near)}

    def summary(label, nets):
        rows = [table[n] for n in nets if table.get(n)]
        print(f"\n{label}: {len(rows)} nets")
        print(f"  {'factor':26s} {'median':>8s} {'p10':>8s} {'p90':>8s} {'worst':>8s}")
        for key in ("total_ratio", "wire_ratio", "detour", "layers", "model", "slew_ratio",
                    "estimate_vs_layer_model", "coupling_share", "hpwl_ratio", "upper_share_g", "upper_share_r"):
            values = [r[key] for r in rows if r[key] == r[key]]
            print(f"  {key:26s} {median(values):8.3f} {quantile(values, 0.1):8.3f} "
                  f"{quantile(values, 0.9):8.3f} {max(values) if values else float('nan'):8.3f}")
        # share of the log ratio carried by each factor, summed over the nets
        import math
        logs = {k: sum(math.log(r[k]) for r in rows if r[k] > 0) for k in ("detour", "layers", "model")}
        total = sum(logs.values())
        print("  share of log(wire ratio): " + ", ".join(f"{k} {v / total:.2f}" for k, v in logs.items()))
        # which factor is largest, per net
        counts = {}
        for r in rows:
            key = max(("detour", "layers", "model"), key=lambda k: r[k])
            counts[key] = counts.get(key, 0) + 1
        print("  largest factor per net: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))

    print(f"listed drivers {len(drivers)}, found as signal nets {len(listed)}, not found {len(missing)}")
    for d in missing[:20]:
        print(f"  not found: {d}")
    summary("listed by ECO round 1", listed)
    summary(f"random sample of unlisted nets (seed 1)", sample)
    summary("unlisted nets above 100 fF or 1.0 ns extracted", near)

    # layer model: what the extraction gives per um on the routed wires
    # The nets longer than 200 um set flow/layer_rc.tcl
    for label, nets in (("listed", listed),
                        ("all with routed length above 50 um", [n for n in common if sum(rwires[n]["layers"]) > 50]),
                        ("all with routed length above 200 um", [n for n in common if sum(rwires[n]["layers"]) > 200])):
        fit = fit_per_um(nets, rwires, {n: ext[n]["wire_cap"] for n in nets})
        print(f"\nfitted capacitance per um of routed wire, {label} ({len(nets)} nets), fF/um:")
        for layer in LAYERS:
            if layer in fit:
                print(f"  {layer:10s} extraction {fit[layer]:.4f}   estimate {model.get(layer, float('nan')):.4f}")
        print(f"  via        {fit['via']:.4f} fF each")

    # lengths by layer, listed nets: global route against routed
    for label, nets in (("listed", listed), ("sample", sample)):
        g = [sum(gwires[n]["layers"][i] for n in nets) for i in range(len(LAYERS))]
        r = [sum(rwires[n]["layers"][i] for n in nets) for i in range(len(LAYERS))]
        print(f"\nlength by layer, {label} nets (um): global route / routed")
        for i, layer in enumerate(LAYERS):
            print(f"  {layer:10s} {g[i]:12.0f} {r[i]:12.0f}")

    # The ECO's bar read on the estimate: which listed drivers it catches and
    # which others it adds. The slew is the driver pin's; the ECO's check also
    # reads the load pins.
    def over(row, cap_bar, slew_bar):
        return row["wire_cap"] + row["pin_cap"] > cap_bar or row["slew"] > slew_bar

    for cap_bar, slew_bar in ((args.bar_cap, args.bar_slew), (0.8 * args.bar_cap, 0.8 * args.bar_slew)):
        flagged = [n for n in common if over(est[n], cap_bar, slew_bar)]
        hits = [n for n in flagged if n in set(listed)]
        routed_over = [n for n in common if over(ext[n], args.bar_cap, args.bar_slew)]
        print(f"\nestimate above {cap_bar:.0f} fF or {slew_bar:.2f} ns: {len(flagged)} nets, "
              f"{len(hits)} of the {len(listed)} listed, {len(flagged) - len(hits)} others; "
              f"extraction (driver pins) above {args.bar_cap:.0f} fF or {args.bar_slew:.2f} ns: {len(routed_over)}")

    # Why the repair at global route let each listed driver through. Its
    # limits: each pin's library limit less 20 % (capacitance) and the
    # library's 2.507 ns less 20 % (transition), on the platform's layer RC.
    if args.liberty and args.calibrated_table:
        cal = read_table(args.calibrated_table)
        limits, default = read_cap_limits(args.liberty)
        causes = {}
        strong = 0
        for n in listed:
            limit = limits.get(est[n]["master"], default)
            strong += limit > default
            cap = est[n]["wire_cap"] + est[n]["pin_cap"]
            if cap > 0.8 * limit or est[n]["slew"] > 0.8 * 2.5074:
                cause = "a: estimate above the repair's own limits"
            elif over(est[n], args.bar_cap, args.bar_slew):
                cause = "b: cell's limit: estimate above the ECO's bars, below the cell's limit less 20 %"
            elif n in cal and over(cal[n], args.bar_cap, args.bar_slew):
                cause = "c: layer capacitance: calibrated estimate above the ECO's bars"
            elif n in cal and over(cal[n], 0.8 * args.bar_cap, 0.8 * args.bar_slew):
                cause = "d: spread: calibrated estimate within 20 % below the ECO's bars"
            else:
                cause = "e: spread: calibrated estimate more than 20 % below the ECO's bars"
            causes[cause] = causes.get(cause, 0) + 1
        print(f"\nlisted drivers whose cell's capacitance limit is above {default:.0f} fF: {strong} of {len(listed)}")
        print("listed drivers by the first reason that the repair let them through:")
        for cause, count in sorted(causes.items()):
            print(f"  {count:4d}  {cause}")
        masters = {}
        for n in listed:
            masters[est[n]["master"]] = masters.get(est[n]["master"], 0) + 1
        print("listed drivers by cell: " + ", ".join(f"{m} {c} ({limits.get(m, default):.0f} fF)"
                                                    for m, c in sorted(masters.items(), key=lambda item: -item[1])))

    with open(args.out, "w") as f:
        keys = ["detour", "layers", "model", "wire_ratio", "total_ratio", "slew_ratio", "coupling_share",
                "hpwl_ratio", "glen", "rlen", "upper_share_g", "upper_share_r"]
        f.write("\t".join(["net", "driver", "set", "est_cap", "ext_cap", "est_slew", "ext_slew", "loads", "far"]
                          + keys + ["g_" + l for l in LAYERS] + ["r_" + l for l in LAYERS]) + "\n")
        for n in sorted(table):
            r = table[n]
            if not r:
                continue
            tag = "listed" if n in listed else ("sample" if n in sample else "near")
            f.write("\t".join([n, est[n]["driver"], tag,
                               f"{est[n]['wire_cap'] + est[n]['pin_cap']:.1f}",
                               f"{ext[n]['wire_cap'] + ext[n]['pin_cap']:.1f}",
                               f"{est[n]['slew']:.3f}", f"{ext[n]['slew']:.3f}",
                               str(est[n]["loads"]), f"{est[n]['far']:.0f}"]
                              + [f"{r[k]:.3f}" for k in keys]
                              + [f"{x:.1f}" for x in gwires[n]["layers"]]
                              + [f"{x:.1f}" for x in rwires[n]["layers"]]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
