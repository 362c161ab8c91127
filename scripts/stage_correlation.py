#!/usr/bin/env python3
# =============================================================================
# stage_correlation.py: endpoint slack change from repair stages to sign-off
# =============================================================================
import argparse
import json
import math
import re
import sys
from pathlib import Path

STAGES = [
    # name, label, hold and setup margin settings of the stage's repair
    ("cts", "clock tree", "cts_hold_margin", "cts_setup_margin"),
    ("groute", "global route", "route_hold_margin", "route_setup_margin"),
    ("route", "routed, before ECO", "eco_hold_margin", "eco_setup_margin"),
]
LANE_BAR = 25.0
LANE_ENDPOINT = re.compile(r"u_lane\.acc\[\d+\]\S*/D$")
CHECKS = [
    # check, mode, flow corner, sign-off corner, sign-off side
    ("hold", "func", "fast", "FF", "min"),
    ("hold", "shift", "fast", "FF", "min"),
    ("setup", "func", "slow", "SS", "max"),
]
CLASSES = ["register", "scan", "port", "SRAM"]
ROW_HEADER = ["endpoint", "class", "slack_ps", "arrival_ps", "required_ps", "startpoint"]
NEAR_BAND = 30.0
SIGNOFF_NEAR = 60.0
TWO_CORNER_TOLERANCE = 0.05


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}")
    if math.isnan(value) or math.isinf(value):
        raise Failure(f"{where}: not a finite number: {text!r}")
    return value


def read_rows(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    rows = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ROW_HEADER:
            raise Failure(f"{path}:1: unparsed header {header}")
        for line_number, line in enumerate(handle, start=2):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(ROW_HEADER) or fields[1] not in CLASSES or not fields[0]:
                raise Failure(f"{where}: unparsed line {line.rstrip()!r}")
            if fields[0] in rows:
                raise Failure(f"{where}: endpoint {fields[0]} twice")
            rows[fields[0]] = {
                "class": fields[1],
                "slack": number(fields[2], where),
                "arrival": number(fields[3], where),
                "required": number(fields[4], where),
                "startpoint": fields[5],
            }
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_margins(path):
    """The stage margins (ps) of a flow settings file."""
    if not path.is_file():
        raise Failure(f"missing file {path}")
    text = path.read_text()
    margins = {}
    for stage, label, hold_name, setup_name in STAGES:
        values = []
        for name in (hold_name, setup_name):
            match = re.search(rf"^set\s+{name}\s+(\S+)\s*$", text, re.M)
            if not match:
                raise Failure(f"{path}: no setting {name}")
            values.append(number(match.group(1), f"{path}: {name}"))
        margins[stage] = (label, *values)
    return margins


def read_signoff(path, side):
    """Worst slack (ps) of each endpoint on one side, and the file's own worst."""
    if not path.is_file():
        raise Failure(f"missing file {path}")
    slacks = {}
    worst = None
    ended = False
    with path.open() as handle:
        for line_number, line in enumerate(handle, start=1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if not re.fullmatch(r"[a-z_]+", kind):
                raise Failure(f"{where}: unparsed line {line.rstrip()[:80]!r}")
            if kind == "end":
                ended = True
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise Failure(f"{where}: unparsed slack line {line.rstrip()[:80]!r}")
                if fields[1] != side:
                    continue
                value = number(fields[4], where) * 1000.0
                endpoint = fields[5]
                slacks[endpoint] = min(value, slacks.get(endpoint, value))
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise Failure(f"{where}: unparsed worst line {line.rstrip()[:80]!r}")
                if fields[1] == side:
                    worst = number(fields[2], where) * 1000.0
    if not ended:
        raise Failure(f"{path}: no end line, the file is cut off")
    if worst is None or not slacks:
        raise Failure(f"{path}: no {side} slack rows or no worst line")
    if abs(min(slacks.values()) - worst) > 0.01:
        raise Failure(f"{path}: worst row {min(slacks.values()):.3f} ps against worst line {worst:.3f} ps")
    return slacks, worst


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
def quantile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values):
    if not values:
        return None
    return {"worst": min(values), "p999": quantile(values, 0.001), "median": quantile(values, 0.5),
            "count": len(values)}


def summary_cells(figures):
    if figures is None:
        return f"{'-':>8} {'-':>8} {'-':>8} {0:>7}"
    return (f"{figures['worst']:8.1f} {figures['p999']:8.1f} {figures['median']:8.1f} "
            f"{figures['count']:7d}")


def same_endpoints(name, left, right, left_name, right_name):
    only_left = set(left) - set(right)
    only_right = set(right) - set(left)
    if only_left or only_right:
        example = sorted(only_left)[:1] + sorted(only_right)[:1]
        raise Failure(f"{name}: endpoint count mismatch, {len(left)} in {left_name} and {len(right)} in "
                      f"{right_name} ({len(only_left)} and {len(only_right)} unmatched, such as {example})")


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def stage_tables(rows_dir, check, mode, corner, target, target_label, stages, final):
    print(f"\n{check.capitalize()} at {corner} ({mode} mode): change to {target_label} per endpoint, "
          f"{target_label} minus stage in ps (negative is a loss), classes of the final layout")
    header = f"  {'stage':<20} {'class':<9} {'worst':>8} {'99.9%':>8} {'median':>8} {'count':>7}"
    header += f"   {'near: worst':>11} {'99.9%':>8} {'median':>8} {'count':>7}"
    print(header)
    results = {}
    for stage, (label, hold_margin, setup_margin) in stages.items():
        rows = read_rows(rows_dir / f"{stage}_{mode}_{corner}_one.tsv")
        same_endpoints(f"{stage} {mode} {check}", rows, target, stage, target_label)
        margin = hold_margin if check == "hold" else setup_margin
        change = {end: target[end]["slack"] - row["slack"] for end, row in rows.items()}
        near = {end for end, row in rows.items() if row["slack"] <= margin + NEAR_BAND}
        for group in ["all"] + CLASSES:
            members = [end for end in change if group == "all" or final[end]["class"] == group]
            every = summary([change[end] for end in members])
            close = summary([change[end] for end in members if end in near])
            print(f"  {label:<20} {group:<9} {summary_cells(every)}   {summary_cells(close):>44}")
        results[stage] = {"rows": rows, "change": change, "near": near, "margin": margin}
    print(f"  near: endpoints whose slack at the stage was within {NEAR_BAND:.0f} ps of its repair margin "
          f"(hold {', '.join(f'{stage} {figures[1]:.0f}' for stage, figures in stages.items())}; "
          f"setup {', '.join(f'{stage} {figures[2]:.0f}' for stage, figures in stages.items())} ps)")
    return results


def largest_losses(results, final, count):
    print(f"  largest losses (ps): stage, endpoint, class, slack at stage and final, "
          f"change of arrival and required, startpoint at stage -> final")
    for stage, result in results.items():
        ordered = sorted(result["change"].items(), key=lambda item: item[1])[:count]
        for end, change in ordered:
            before = result["rows"][end]
            after = final[end]
            start = before["startpoint"]
            start += "" if after["startpoint"] == start else f" -> {after['startpoint']}"
            print(f"    {stage:<7} {change:7.1f}  {end}  {after['class']}  {before['slack']:.1f} -> "
                  f"{after['slack']:.1f}  arrival {after['arrival'] - before['arrival']:+.1f} "
                  f"required {after['required'] - before['required']:+.1f}  {start}")


def signoff_table(check, mode, final, signoff, signoff_worst, signoff_corner):
    same_endpoints(f"sign-off {mode} {check}", final, signoff, "the flow's final", "the sign-off")
    print(f"  sign-off minus flow final at {signoff_corner}, same endpoints, in ps")
    print(f"    {'class':<9} {'worst':>8} {'99.9%':>8} {'median':>8} {'count':>7} {'largest':>8}"
          f"   {'near: worst':>11} {'99.9%':>8} {'median':>8} {'count':>7}")
    for group in ["all"] + CLASSES:
        members = [end for end, row in final.items() if group == "all" or row["class"] == group]
        values = [signoff[end] - final[end]["slack"] for end in members]
        close = [signoff[end] - final[end]["slack"] for end in members
                 if final[end]["slack"] <= SIGNOFF_NEAR]
        largest = f"{max(values):8.1f}" if values else f"{'-':>8}"
        print(f"    {group:<9} {summary_cells(summary(values))} {largest}   {summary_cells(summary(close)):>44}")
    flow_worst = min(row["slack"] for row in final.values())
    print(f"    near: flow final slack under {SIGNOFF_NEAR:.0f} ps; "
          f"worst endpoint: flow {flow_worst:.1f} ps, sign-off {signoff_worst:.1f} ps")


def two_corner_table(rows_dir):
    print("\nOne corner per session against slow and fast in one session (as the flow times), per endpoint")
    print(f"  {'stage':<7} {'check':<12} {'worst one':>9} {'worst both':>10} {'both-one: least':>15} "
          f"{'most':>6} {'endpoints apart':>15}")
    for stage in [s[0] for s in STAGES] + ["final"]:
        for check, mode, corner, _, _ in CHECKS:
            one = read_rows(rows_dir / f"{stage}_{mode}_{corner}_one.tsv")
            both = read_rows(rows_dir / f"{stage}_{mode}_{corner}_both.tsv")
            same_endpoints(f"{stage} {mode} {check} sessions", one, both, "one corner", "two corners")
            apart = [both[end]["slack"] - row["slack"] for end, row in one.items()]
            differing = sum(1 for value in apart if abs(value) > TWO_CORNER_TOLERANCE)
            print(f"  {stage:<7} {check + ' ' + mode:<12} {min(r['slack'] for r in one.values()):9.1f} "
                  f"{min(r['slack'] for r in both.values()):10.1f} {min(apart):15.1f} {max(apart):6.1f} "
                  f"{differing:15d}")
    print(f"  endpoints apart: those whose slack differs by more than {TWO_CORNER_TOLERANCE} ps")


def margin_table(rows_dir, check, mode, corner, margins, signoff):
    """Loss from what each repair saw, two corners in one session, to what judges it next."""
    side = 1 if check == "hold" else 2
    routed = read_rows(rows_dir / f"route_{mode}_{corner}_one.tsv")
    views = {stage: read_rows(rows_dir / f"{stage}_{mode}_{corner}_both.tsv") for stage in margins}
    views["final"] = read_rows(rows_dir / f"final_{mode}_{corner}_both.tsv")
    steps = [
        ("cts", "clock tree (both corners) to routed (one corner)", routed),
        ("groute", "global route (both corners) to routed (one corner)", routed),
        ("final", "ECO result (both corners) to sign-off", signoff),
    ]
    print(f"\n{check.capitalize()} margins ({mode} mode, {corner}): loss from the repair's own view to the "
          f"next judgment, on endpoints within {NEAR_BAND:.0f} ps of the stage's margin")
    print(f"  {'step':<52} {'worst':>8} {'99.9%':>8} {'median':>8} {'count':>7}")
    losses = {}
    for stage, label, target in steps:
        margin = margins["route" if stage == "final" else stage][side]
        view = views[stage]
        same_endpoints(f"margins {stage} {mode} {check}", view, target, stage, "its target")
        values = [target[end] - row["slack"] if isinstance(target[end], float) else target[end]["slack"] - row["slack"]
                  for end, row in view.items() if row["slack"] <= margin + NEAR_BAND]
        figures = summary(values)
        if figures is None:
            raise Failure(f"margins {stage} {mode} {check}: no endpoint within {NEAR_BAND:.0f} ps of {margin} ps")
        losses[stage] = figures
        print(f"  {label:<52} {summary_cells(figures)}")
    eco = max(0.0, -losses["final"]["worst"])
    route = eco + max(0.0, -losses["groute"]["p999"])
    cts = eco + max(0.0, -losses["cts"]["p999"])
    print(f"  supported: ECO {eco:.1f} (worst loss to sign-off), global route {route:.1f} and clock tree "
          f"{cts:.1f} (the ECO's margin and the 99.9th percentile loss to the routed layout) ps")
    print(f"  set: ECO {margins['route'][side]:.1f}, global route {margins['groute'][side]:.1f}, "
          f"clock tree {margins['cts'][side]:.1f} ps")
    if check == "setup":
        lanes = {end: row for end, row in views["final"].items() if LANE_ENDPOINT.search(end)}
        final_one = read_rows(rows_dir / f"final_{mode}_{corner}_one.tsv")
        if not lanes:
            raise Failure("margins: no accumulate-loop endpoints")
        loss = min(final_one[end]["slack"] - row["slack"] for end, row in lanes.items())
        print(f"  accumulate loop: ECO view to the lane check (one corner), worst change {loss:.1f} ps over "
              f"{len(lanes)} endpoints, margin supported {LANE_BAR + max(0.0, -loss):.1f} ps")


def report_table(report_path):
    if not report_path.is_file():
        raise Failure(f"missing file {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    print("\nSign-off worst slack by mode and corner (ps), from its report")
    print(f"  {'mode':<6} {'corner':<6} {'setup':>8} {'hold':>8}")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            cells = []
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise Failure(f"{report_path}: no figure {key}")
                cells.append(f"{figures[key] * 1000.0:8.1f}")
            print(f"  {mode:<6} {corner:<6} {' '.join(cells)}")
    return figures


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rows", required=True, type=Path, help="folder of stage_slack.tcl rows")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off's folder of the design")
    parser.add_argument("--losses", type=int, default=5, help="largest losses listed per stage")
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"),
                        help="flow settings that the measured layout was made with")
    arguments = parser.parse_args()
    margins = read_margins(arguments.settings)

    figures = report_table(arguments.signoff / "report.json")
    for check, mode, corner, signoff_corner, side in CHECKS:
        final = read_rows(arguments.rows / f"final_{mode}_{corner}_one.tsv")
        results = stage_tables(arguments.rows, check, mode, corner, final, "final", margins, final)
        largest_losses(results, final, arguments.losses)

        # No repair runs between the global route and the routed layout
        routed = read_rows(arguments.rows / f"route_{mode}_{corner}_one.tsv")
        stage_tables(arguments.rows, check, mode, corner, routed, "routed before ECO",
                     {stage: margins[stage] for stage in ("cts", "groute")}, final)
        signoff, signoff_worst = read_signoff(
            arguments.signoff / "timing" / mode / signoff_corner / "sta.tsv", side)
        key = f"{check}_slack_{mode}_{signoff_corner}_ns"
        if abs(figures[key] * 1000.0 - signoff_worst) > 0.01:
            raise Failure(f"report figure {key} is {figures[key]} ns, sta.tsv's worst {signoff_worst:.3f} ps")
        signoff_table(check, mode, final, signoff, signoff_worst, signoff_corner)
        if mode == "func":
            margin_table(arguments.rows, check, mode, corner, margins, signoff)
    two_corner_table(arguments.rows)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"stage_correlation: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
