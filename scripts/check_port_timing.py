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


def read_resets(path):
    """Reset ports by name: their max-delay exception, own delay and synchronizer pins."""
    resets = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[3]:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            resets[fields[0]] = (fields[1], float(fields[2]), fields[3].split())
    if not resets:
        raise ValueError(f"{path}: no port reaches an asynchronous register pin")
    return resets


def credit(crpr, flat_slack, port, index):
    """Slack that CRPR gives the port's path in the block alone."""
    if crpr is None or port not in crpr or "-" in (crpr[port][0][index], flat_slack):
        return None
    return float(crpr[port][0][index]) - float(flat_slack)


def mode_of(corner):
    """Corners of a mode other than func carry its name first (shift_ss)."""
    return corner.split("_")[0] if "_" in corner else "func"


def compare(corner, flat, model, crpr, resets, excepted, bar, report):
    """Rows of the report and the faults of one corner."""
    faults = []
    worst = {name: (0.0, "") for name, _ in CHECKS}
    most_credit = {name: (0.0, "") for name, _ in CHECKS}
    timed = {name: 0 for name, _ in CHECKS}
    report.append(f"\n{corner}: slack in ps without CRPR, difference = model - flat, "
                  f"and the slack that CRPR adds in the block alone\n")
    report.append(f"{'port':22} {'check':6} {'model':>10} {'flat':>10} {'difference':>11} {'credit':>9}  note")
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
            gained = credit(crpr, flat_slack, port, index)
            if port in resets:
                note = "reset, not judged"
            elif port in excepted:
                note = "on exception paths, not judged"
            else:
                timed[check] += 1
                if abs(difference) > abs(worst[check][0]):
                    worst[check] = (difference, port)
                if gained is not None and gained > most_credit[check][0]:
                    most_credit[check] = (gained, port)
                if abs(difference) > bar:
                    note = f"over {bar:g} ps"
                    faults.append(f"{corner} {port} {check} {difference:+.2f} ps")
            shown = "-" if gained is None else f"{gained:.2f}"
            report.append(f"{port:22} {check:6} {float(model_slack):10.2f} {float(flat_slack):10.2f} "
                          f"{difference:+11.2f} {shown:>9}  {note}")
    for check, _ in CHECKS:
        if timed[check] == 0:
            faults.append(f"{corner} no port with a {check} check on both sides")
    return faults, worst, most_credit, timed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "FLAT", "MODEL"), required=True,
                        help="the block alone and its model under the top, both without CRPR")
    parser.add_argument("--crpr", action="append", nargs=2, metavar=("NAME", "FLAT"), default=[],
                        help="the block alone with CRPR, for its credit, which is shown and not judged")
    parser.add_argument("--resets", action="append", nargs=2, metavar=("NAME", "FILE"), default=[],
                        help="reset ports that the flat run found")
    parser.add_argument("--exceptions", action="append", nargs=2, metavar=("MODE", "FILE"), default=[])
    parser.add_argument("--bar", type=float, default=2.0, help="largest difference allowed, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    faults = []
    reset_lines = []
    reset_ports = set()
    excepted_ports = set()
    try:
        crpr = {corner: read_table(path) for corner, path in args.crpr}
        resets = {corner: read_resets(path) for corner, path in args.resets}
        exceptions = [(mode, read_exceptions(path)) for mode, path in args.exceptions]

        # Ports on the paths of an exception that the model cannot carry, by mode
        excepted = {}
        for mode, found in exceptions:
            for sdc, number, command, paths, ports in found:
                for port in ports:
                    excepted.setdefault(mode, {}).setdefault(port, []).append(f"{sdc}:{number}")

        for corner, flat_path, model_path in args.corner:
            if corner not in resets:
                raise ValueError(f"no reset ports given for {corner}")
            if mode_of(corner) not in dict(exceptions):
                raise ValueError(f"no exceptions given for mode {mode_of(corner)} of {corner}")
            own = {port: places for port, places in excepted.get(mode_of(corner), {}).items()
                   if port not in resets[corner]}
            found, worst, most_credit, timed = compare(corner, read_table(flat_path), read_table(model_path),
                                                       crpr.get(corner), resets[corner], own, args.bar, report)
            faults += found
            for check, index in CHECKS:
                difference, port = worst[check]
                over = sum(1 for fault in found if fault.startswith(f"{corner} ") and f" {check} " in fault
                           and fault.endswith(" ps"))
                line = (f"check_port_timing: {corner} {check}: {timed[check]} ports compared without CRPR, worst "
                        f"{difference:+.2f} ps at {port or '-'}, {over} over {args.bar:g} ps")
                if corner in crpr:
                    gained, where = most_credit[check]
                    line += f"; CRPR credit of the block alone at most {gained:.2f} ps, at {where or '-'}"
                print(line)

            # Reset ports
            for port, (exception, delay, pins) in sorted(resets[corner].items()):
                if exception == "-":
                    faults.append(f"{corner} {port} reaches {' '.join(pins)} without a max-delay exception "
                                  f"with -ignore_clock_latency")
                    continue
                line = (f"{corner} {port}: bounded by the max-delay exception with -ignore_clock_latency at "
                        f"{exception}, which the model does not carry, so the top must bound the wire up to the "
                        f"pin. The block adds {delay:.2f} ps from the pin to {' '.join(pins)}.")
                reset_lines.append(line)
                reset_ports.add(port)
                print(f"check_port_timing: not judged: {line}")

            # Ports that only an exception of the mode bounds
            for port, places in sorted(own.items()):
                line = (f"{corner} {port}: on paths of the exceptions at {', '.join(places)} with -to, which "
                        f"the model does not carry, so the top must give the port the same exceptions.")
                reset_lines.append(line)
                excepted_ports.add(port)
                print(f"check_port_timing: not judged: {line}")
    except (OSError, ValueError) as error:
        sys.exit(f"check_port_timing: FAIL {error}")

    if reset_lines:
        report.append("\nReset ports and ports on exception paths, not judged against the bar\n")
        report += reset_lines

    # ------------------------------------------------------------------------
    # Exceptions that the timing models leave out
    # ------------------------------------------------------------------------
    report.append("\nExceptions with -through or -to, which the timing models leave out\n")
    for mode, found in exceptions:
        for sdc, number, command, paths, ports in found:
            if ports:
                effect = (f"{paths} paths, {len(ports)} at ports, which the {mode} model times without it: "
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
    print(f"check_port_timing: PASS, every port within {args.bar:g} ps without CRPR, "
          f"{len(reset_ports)} reset ports and {len(excepted_ports)} ports on exception paths listed apart")


if __name__ == "__main__":
    main()
