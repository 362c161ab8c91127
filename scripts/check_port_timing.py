#!/usr/bin/env python3
# ==============================================================================
# check_port_timing.py: timing models against the routed block, by port
# ==============================================================================
import argparse
import sys

CHECKS = (("setup", 2), ("hold", 4))


def read_table(path):
    ports = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (6, 7) or fields[1] not in ("input", "output", "inout"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            for _, index in CHECKS:
                if fields[index] != "-":
                    float(fields[index])
            reason = fields[6] if len(fields) == 7 else ""
            ports[fields[0]] = (fields, reason)
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def read_exceptions(path):
    found = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            found.append((fields[0], int(fields[1]), fields[2], int(fields[3]), fields[5].split()))
    return found


def plain_difference(plain, port, index):
    """Difference of the two sides with common-path pessimism removal off."""
    if not plain or port not in plain[0] or port not in plain[1]:
        return "-"
    flat_slack, model_slack = plain[0][port][0][index], plain[1][port][0][index]
    if "-" in (flat_slack, model_slack):
        return "-"
    return f"{float(model_slack) - float(flat_slack):+.2f}"


def plain_extremes(plain, index, bar):
    """Worst difference without CRPR, its port and the count over the bar."""
    worst, where, over = 0.0, "-", 0
    for port in plain[0]:
        difference = plain_difference(plain, port, index)
        if difference == "-":
            continue
        if abs(float(difference)) > abs(worst):
            worst, where = float(difference), port
        over += abs(float(difference)) > bar
    return f"{worst:+.2f} ps", where, over


def compare(corner, flat, model, plain, bar, report):
    """Rows of the report and the faults of one corner."""
    faults = []
    worst = {name: (0.0, "") for name, _ in CHECKS}
    timed = {name: 0 for name, _ in CHECKS}
    report.append(f"\n{corner}: slack in ps, difference = model - flat, and the same without CRPR\n")
    report.append(f"{'port':22} {'check':6} {'model':>10} {'flat':>10} {'difference':>11} {'no CRPR':>9}  note")
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            faults.append(f"{corner} {port} missing on the {'flat' if port not in flat else 'model'} side")
            continue
        (flat_fields, flat_reason), (model_fields, model_reason) = flat[port], model[port]
        for check, index in CHECKS:
            flat_slack, model_slack = flat_fields[index], model_fields[index]
            note = ""
            if flat_slack == "-" and model_slack == "-":
                note = f"untimed on both sides ({flat_reason or 'no ' + check + ' check'})"
                if "unconstrained" in (flat_reason, model_reason):
                    faults.append(f"{corner} {port} unconstrained")
                report.append(f"{port:22} {check:6} {'-':>10} {'-':>10} {'-':>11} {'-':>9}  {note}")
                continue
            if "-" in (flat_slack, model_slack):
                side = "model" if model_slack == "-" else "flat"
                faults.append(f"{corner} {port} {check} missing on the {side} side")
                report.append(f"{port:22} {check:6} {model_slack:>10} {flat_slack:>10} {'-':>11} {'-':>9}  missing")
                continue
            difference = float(model_slack) - float(flat_slack)
            timed[check] += 1
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > bar:
                note = f"over {bar:g} ps"
                faults.append(f"{corner} {port} {check} {difference:+.2f} ps")
            report.append(f"{port:22} {check:6} {float(model_slack):10.2f} {float(flat_slack):10.2f} "
                          f"{difference:+11.2f} {plain_difference(plain, port, index):>9}  {note}")
    for check, _ in CHECKS:
        if timed[check] == 0:
            faults.append(f"{corner} no port with a {check} check on both sides")
    return faults, worst, timed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "FLAT", "MODEL"), required=True)
    parser.add_argument("--no-crpr", action="append", nargs=3, metavar=("NAME", "FLAT", "MODEL"), default=[],
                        help="the same runs with common-path pessimism removal off, shown beside")
    parser.add_argument("--exceptions", action="append", nargs=2, metavar=("MODE", "FILE"), default=[])
    parser.add_argument("--bar", type=float, default=2.0, help="largest difference allowed, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    faults = []
    try:
        plain = {corner: (read_table(flat_path), read_table(model_path)) for corner, flat_path, model_path in args.no_crpr}
        for corner, flat_path, model_path in args.corner:
            found, worst, timed = compare(corner, read_table(flat_path), read_table(model_path), plain.get(corner),
                                          args.bar, report)
            faults += found
            for check, index in CHECKS:
                difference, port = worst[check]
                over = sum(1 for fault in found if fault.startswith(f"{corner} ") and f" {check} " in fault
                           and fault.endswith(" ps"))
                line = (f"check_port_timing: {corner} {check}: {timed[check]} ports compared, worst "
                        f"{difference:+.2f} ps at {port or '-'}, {over} over {args.bar:g} ps")
                if corner in plain:
                    plain_worst = plain_extremes(plain[corner], index, args.bar)
                    line += f"; without CRPR worst {plain_worst[0]} at {plain_worst[1]}, {plain_worst[2]} over"
                print(line)
        exceptions = [(mode, read_exceptions(path)) for mode, path in args.exceptions]
    except (OSError, ValueError) as error:
        sys.exit(f"check_port_timing: FAIL {error}")

    # ------------------------------------------------------------------------
    # Exceptions that the timing models leave out
    # ------------------------------------------------------------------------
    report.append("\nExceptions with -through or -to, which the timing models leave out\n")
    for mode, found in exceptions:
        for sdc, number, command, paths, ports in found:
            if mode != "func":
                effect = (f"{paths} paths, {len(ports)} at ports ({' '.join(ports[:6]) or 'none'}), and no timing "
                          f"model is written for {mode}, so the top times none of them from the views")
            elif ports:
                effect = (f"{paths} paths, {len(ports)} at ports, which the model times without it: "
                          f"{' '.join(ports[:6])}")
            else:
                effect = f"{paths} paths inside the block and none at a port, so no arc of the model changes"
            line = f"{sdc}:{number}: {command}\n    {effect}"
            report.append(line)
            print(f"check_port_timing: left out {line}")

    with open(args.report, "w") as text:
        text.write("\n".join(report).lstrip("\n") + "\n")
    print(f"check_port_timing: per-port table in {args.report}")
    if faults:
        over = [fault for fault in faults if fault.endswith(" ps")]
        for fault in faults:
            if fault not in over:
                print(f"check_port_timing: FAIL {fault}")
        if over:
            largest = sorted(over, key=lambda fault: -abs(float(fault.split()[-2])))
            print(f"check_port_timing: FAIL {len(over)} port checks over {args.bar:g} ps, "
                  f"the largest: {'; '.join(largest[:6])}")
        sys.exit(1)
    print(f"check_port_timing: PASS, every port within {args.bar:g} ps")


if __name__ == "__main__":
    main()
