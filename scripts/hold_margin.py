#!/usr/bin/env python3
# ============================================================================
# hold_margin.py : join hold slack per endpoint, size the margin
# ============================================================================
"""Usage: RELEASE_DIR=<1.2 build> hold_margin.py WORK_DIR OUT_DIR

WORK_DIR holds the TSVs of scripts/hold_margin.tcl. The sign-off record in
RELEASE_DIR is the cross-check of the session's own sign-off timing.
"""
import csv
import math
import os
import sys

MODES = ["func", "shift"]
CORNERS = [("SS", "slow"), ("FF", "fast")]
STAGES = [("placement", "after CTS"), ("global_routing", "after global route")]
# Endpoints this close to zero on the estimate are the ones repair acts on
NEAR_PS = 50.0
# Sign-off's own record is written to 1 fs
RECORD_TOLERANCE_PS = 0.01


def fail(message):
    sys.exit(f"hold_margin: {message}")


def read_ends(path):
    """(scope, endpoint) -> (slack in ps, startpoint, cell)."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    ends = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["scope"], row["endpoint"])
            slack = float(row["slack_ps"])
            if key not in ends or slack < ends[key][0]:
                ends[key] = (slack, row["startpoint"], row["cell"])
    if not any(scope == "all" for scope, _ in ends):
        fail(f"{path} holds no endpoint")
    return ends


def read_record(path):
    """Sign-off's hold slack per endpoint in ps, from its sta.tsv."""
    record = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                slack = float(fields[4]) * 1000.0
                record[fields[5]] = min(slack, record.get(fields[5], slack))
    return record


def classify(endpoint, start, cell):
    if "/" not in start:
        return "input port path"
    if cell.startswith("fakeram"):
        return "SRAM input"
    if cell == "port":
        return "output port"
    if endpoint.endswith("/SI") or endpoint.endswith("/SE"):
        return "scan link"
    return "internal"


def percentile(values, fraction):
    ordered = sorted(values)
    rank = fraction * (len(ordered) - 1)
    low = math.floor(rank)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (rank - low)


def figures(values):
    return {
        "count": len(values),
        "mean": sum(values) / len(values),
        "median": percentile(values, 0.5),
        "p99": percentile(values, 0.99),
        "p999": percentile(values, 0.999),
        "max": max(values),
        "min": min(values),
    }


def join(estimate, signoff, scope, label):
    left = {end for s, end in estimate if s == scope}
    right = {end for s, end in signoff if s == scope}
    if left != right:
        only = sorted(left ^ right)
        fail(f"{label}: {len(only)} {scope} endpoints not in both reports, first {only[0]}")
    rows = []
    for end in sorted(left):
        slack, start, cell = estimate[(scope, end)]
        final, final_start, _ = signoff[(scope, end)]
        rows.append({
            "endpoint": end,
            "estimate": slack,
            "signoff": final,
            "difference": slack - final,
            "class": classify(end, final_start, cell),
        })
    return rows


HEADER = f"{'':24s}{'count':>8s}{'mean':>9s}{'median':>9s}{'p99':>9s}{'p99.9':>9s}{'max':>9s}{'min':>9s}"


def figure_line(label, values):
    if not values:
        return f"{label:24s}{0:8d}   (none)"
    f = figures(values)
    return (f"{label:24s}{f['count']:8d}{f['mean']:9.2f}{f['median']:9.2f}{f['p99']:9.2f}"
            f"{f['p999']:9.2f}{f['max']:9.2f}{f['min']:9.2f}")


def main():
    if len(sys.argv) != 3 or "RELEASE_DIR" not in os.environ:
        sys.exit(__doc__)
    work_dir, out_dir = sys.argv[1:]
    release_dir = os.environ["RELEASE_DIR"]
    command = "RELEASE_DIR=<1.2 build> scripts/hold_margin.py " + " ".join(sys.argv[1:])
    os.makedirs(out_dir, exist_ok=True)
    summary = {}

    for mode in MODES:
        for corner, role in CORNERS:
            label = f"{mode} {corner}"
            signoff = read_ends(os.path.join(work_dir, f"hold_{corner}_{mode}_signoff.tsv"))

            # Own sign-off timing against sign-off's record
            record_name = f"signoff/uhuru_sync_eco1/timing/{mode}/{corner}/sta.tsv"
            record = read_record(os.path.join(release_dir, record_name))
            ours = {end: value[0] for (scope, end), value in signoff.items() if scope == "all"}
            if set(ours) != set(record):
                only = sorted(set(ours) ^ set(record))
                fail(f"{label}: {len(only)} endpoints differ from the sign-off record, first {only[0]}")
            drift = max(abs(ours[end] - record[end]) for end in ours)
            if drift > RECORD_TOLERANCE_PS:
                fail(f"{label}: sign-off slack differs from the record by up to {drift:.3f} ps")

            lines = [f"# generated by {command}", "",
                     f"Hold slack difference per endpoint, {mode} mode, {corner} ({role})",
                     "difference = fitted-RC estimate slack - sign-off slack, in ps (positive: estimate optimistic)",
                     f"sign-off slack matches the 1.2 record ({record_name}) on all {len(record)} endpoints within {drift:.3f} ps",
                     ""]
            for stage, when in STAGES:
                estimate = read_ends(os.path.join(work_dir, f"hold_{corner}_{mode}_{stage}.tsv"))
                every = join(estimate, signoff, "all", f"{label} {stage}")
                inputs = join(estimate, signoff, "input", f"{label} {stage}")
                summary[(mode, corner, stage)] = (every, inputs)

                lines += [f"{stage} estimate ({when})", HEADER,
                          figure_line("all endpoints", [r["difference"] for r in every])]
                for name in ["input port path", "SRAM input", "scan link", "output port", "internal"]:
                    lines.append(figure_line(f"  {name}", [r["difference"] for r in every if r["class"] == name]))
                lines.append(figure_line("input-port paths", [r["difference"] for r in inputs]))
                lines.append(figure_line(f"estimate under {NEAR_PS:.0f} ps", [r["difference"] for r in every
                                                                   if r["estimate"] < NEAR_PS]))
                lines += ["", "worst 20 endpoints (difference, estimate, sign-off, class, endpoint)"]
                for r in sorted(every, key=lambda r: -r["difference"])[:20]:
                    lines.append(f"  {r['difference']:8.2f} {r['estimate']:9.2f} {r['signoff']:9.2f}  "
                                 f"{r['class']:16s} {r['endpoint']}")
                lines += ["", "worst 10 input-port paths (difference, estimate, sign-off, endpoint)"]
                for r in sorted(inputs, key=lambda r: -r["difference"])[:10]:
                    lines.append(f"  {r['difference']:8.2f} {r['estimate']:9.2f} {r['signoff']:9.2f}  {r['endpoint']}")
                lines.append("")
            with open(os.path.join(out_dir, f"hold_margin_{mode}_{corner}.txt"), "w") as handle:
                handle.write("\n".join(lines))

    lines = [f"# generated by {command}", "",
             "Worst difference (estimate - sign-off, ps) per stage, mode and corner",
             f"{'stage':16s}{'mode':7s}{'corner':8s}{'input max':>11s}{'input p99.9':>13s}"
             f"{'all max':>10s}{'all p99.9':>11s}{'all median':>12s}"]
    margins = {}
    for stage, when in STAGES:
        for mode in MODES:
            for corner, _ in CORNERS:
                every, inputs = summary[(mode, corner, stage)]
                f_all = figures([r["difference"] for r in every])
                f_in = figures([r["difference"] for r in inputs])
                lines.append(f"{stage:16s}{mode:7s}{corner:8s}{f_in['max']:11.2f}{f_in['p999']:13.2f}"
                             f"{f_all['max']:10.2f}{f_all['p999']:11.2f}{f_all['median']:12.2f}")
                worst = margins.get(stage, (-1e9, -1e9))
                margins[stage] = (max(worst[0], f_in["max"]), max(worst[1], f_all["max"]))
    lines += ["", "Margin, the worst difference over both modes and corners (ps)",
              f"{'stage':16s}{'input-port paths':>18s}{'all endpoints':>15s}"]
    for stage, when in STAGES:
        lines.append(f"{stage:16s}{margins[stage][0]:18.2f}{margins[stage][1]:15.2f}   ({when})")
    lines.append("")
    with open(os.path.join(out_dir, "hold_margin_summary.txt"), "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[2:]))


if __name__ == "__main__":
    main()
