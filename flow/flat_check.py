import argparse
import re
import sys
from collections import defaultdict

SECTIONS = ["clocks", "budgets", "slack", "paths", "sinks", "ports"]
LATEST_ARRIVAL = 595.0
SPREAD = 100.0
LISTED = 3
NOTES = 8


class Unread(Exception):
    pass


def number(text):
    if text == "---":
        return None
    if text in ("INF", "inf"):
        return float("inf")
    if text in ("-INF", "-inf"):
        return float("-inf")
    return float(text)


def read_session(path):
    session = {
        "clocks": {}, "budgets": {}, "block_bounds": {}, "slack": {}, "paths": [],
        "sinks": [], "ports": [], "sections": [],
    }
    section = None
    ended = False
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not re.fullmatch(r"session corner (\S+) mode (\S+)", lines[0]):
        raise Unread(f"{path}: no session line")
    session["corner"], session["mode"] = lines[0].split()[2::2]
    for number_, line in enumerate(lines[1:], start=2):
        words = line.split()
        try:
            if ended:
                raise ValueError
            if words[0] == "section" and len(words) == 2:
                section = words[1]
                session["sections"].append(section)
            elif words == ["end"]:
                ended = True
            elif section == "clocks" and words[0] == "clock" and len(words) == 7:
                session["clocks"][words[1]] = {
                    "period": float(words[3]), "setup": float(words[5]), "hold": float(words[6])}
            elif section == "budgets" and words[0] == "budget" and words[3] == "none" and len(words) == 4:
                session["budgets"][words[1]] = {"direction": words[2], "kind": "none"}
            elif section == "budgets" and words[0] == "budget" and words[3] == "bound" and len(words) == 5:
                session["budgets"][words[1]] = {"direction": words[2], "kind": "bound", "bound": float(words[4])}
            elif section == "budgets" and words[0] == "budget" and len(words) == 6:
                session["budgets"][words[1]] = {
                    "direction": words[2], "kind": "clocked", "clock": words[3],
                    "max": float(words[4]), "min": float(words[5])}
            elif section == "budgets" and words[0] == "block_bound" and len(words) == 3:
                session["block_bounds"][words[1]] = float(words[2])
            elif section == "slack" and words[0] == "slack" and len(words) == 5 and words[3] == "tns":
                session["slack"][words[1]] = (float(words[2]), float(words[4]))
            elif section == "paths" and words[0] == "path" and len(words) == 4:
                session["paths"].append((words[1], float(words[2]), words[3]))
            elif section == "sinks" and words[0] == "sink" and len(words) == 7:
                session["sinks"].append({
                    "level": words[1], "kind": words[2], "clock": words[3],
                    "early": float(words[4]), "late": float(words[5]), "pin": words[6]})
            elif section == "ports" and words[0] == "port" and words[5] == "slack":
                session["ports"].append(read_port(words))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unread(f"{path}:{number_}: unread line: {line}")
    missing = [name for name in SECTIONS if name not in session["sections"]]
    if missing:
        raise Unread(f"{path}: sections missing: {' '.join(missing)}")
    if not ended:
        raise Unread(f"{path}: the report stops before its end")
    for name in ("setup", "hold"):
        if name not in session["slack"]:
            raise Unread(f"{path}: no {name} slack")
    return session


def read_port(words):
    port = {
        "lane": words[1], "port": words[2], "direction": words[3], "leaf": words[4],
        "setup": number(words[6]), "hold": number(words[7]), "arrival": {}, "required": {}}
    rest = words[8:]
    if len(rest) < 3 or rest[-3] != "via":
        raise ValueError
    port["outer"] = rest[-2]
    port["outer_budget"] = None if rest[-1] == "-" else float(rest[-1])
    rest = rest[:-3]
    if len(rest) % 6:
        raise ValueError
    for index in range(0, len(rest), 6):
        kind, clock = rest[index:index + 2]
        if kind not in ("arrival", "required"):
            raise ValueError
        port[kind][clock] = [number(value) for value in rest[index + 2:index + 6]]
    return port


def extreme(values, pick):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


def means(session):
    # the budgets count from the register nearest the mean, whose late arrival the
    # timer takes for data and early arrival for the capture, so both means are kept
    totals = defaultdict(lambda: [0.0, 0.0, 0])
    for sink in session["sinks"]:
        if sink["kind"] == "flop":
            total = totals[(sink["level"], sink["clock"])]
            total[0] += sink["early"]
            total[1] += sink["late"]
            total[2] += 1
    return {key: {"early": early / count, "late": late / count, "mid": (early + late) / 2 / count}
            for key, (early, late, count) in totals.items()}


def judge_ports(session, failures, notes):
    mean = means(session)
    grouped = defaultdict(list)
    for port in session["ports"]:
        grouped[(port["lane"], port["port"])].append(port)
    rows = []
    for (lane, name), leaves in sorted(grouped.items()):
        budget = session["budgets"].get(name)
        if budget is None:
            raise Unread(f"{lane}/{name} has no budget line")
        direction = budget["direction"]
        setup = extreme([leaf["setup"] for leaf in leaves], min)
        hold = extreme([leaf["hold"] for leaf in leaves], min)
        if budget["kind"] == "none":
            if any(leaf["arrival"] or leaf["required"] for leaf in leaves):
                failures.append(("no budget", "timed without a budget in the lane's constraints", f"{lane}/{name}", 0.0))
            continue
        if budget["kind"] == "bound":
            rows.append(judge_bound(session, lane, name, budget, leaves, setup))
            continue
        clock = budget["clock"]
        if (lane, clock) not in mean:
            raise Unread(f"no {clock} flops in {lane}, so its mean arrival is unknown")
        reference = mean[(lane, clock)]
        timing = session["clocks"][clock]
        key = clock + "^"
        row = {"lane": lane, "port": name, "group": f"{direction} {clock} {budget['max']:g}",
               "budget": budget["max"], "slack_setup": setup, "slack_hold": hold}
        if direction == "in":
            late = extreme([value for leaf in leaves for value in leaf["arrival"].get(key, [None] * 4)[1::2]], max)
            early = extreme([value for leaf in leaves for value in leaf["arrival"].get(key, [None] * 4)[0::2]], min)
            if late is None:
                notes.append(f"{lane}/{name} carries no {clock} data")
                continue
            row["top_setup"] = late - reference["late"]
            row["top_hold"] = early - reference["early"] - budget["min"]
        else:
            times = [leaf["required"].get(key) for leaf in leaves if leaf["required"].get(key)]
            late = extreme([value for entry in times for value in entry[1::2]], min)
            early = extreme([value for entry in times for value in entry[0::2]], max)
            if late is None:
                notes.append(f"{lane}/{name} is captured by no {clock} register")
                continue
            row["top_setup"] = reference["early"] + timing["period"] - timing["setup"] - late
            row["top_hold"] = reference["late"] + timing["hold"] + budget["min"] - early
        row["top_margin"] = budget["max"] - row["top_setup"]
        row["lane_margin"] = setup - row["top_margin"] if setup is not None else None
        row["lane_hold_margin"] = hold - row["top_hold"] if hold not in (None, float("inf")) else None
        outer_budgets = [leaf["outer_budget"] for leaf in leaves if leaf["outer_budget"] is not None]
        if outer_budgets and max(outer_budgets) >= budget["max"]:
            # a block port with the lane's own budget leaves the top no share, so only the flat slack counts
            row["no_share"] = True
            row["top_margin"] = row["lane_margin"] = row["lane_hold_margin"] = None
            row["top_hold"] = None
        row["outer"] = leaves[0]["outer"]
        rows.append(row)
    for row in rows:
        where = f"{row['lane']}/{row['port']}"
        group = row["group"]
        if row["top_margin"] is not None and row["top_margin"] < 0:
            failures.append((group, "the top's part is over the budget", where, -row["top_margin"]))
        if row["lane_margin"] is not None and row["lane_margin"] < 0:
            failures.append((group, "the lane's part is over its share", where, -row["lane_margin"]))
        if row.get("top_hold") is not None and row["top_hold"] < 0:
            failures.append((group, "the top's hold part is under the minimum", where, -row["top_hold"]))
        if row.get("lane_hold_margin") is not None and row["lane_hold_margin"] < 0:
            failures.append((group, "the lane's hold part is under its share", where, -row["lane_hold_margin"]))
        if row["slack_setup"] is not None and row["slack_setup"] < 0:
            failures.append((group, "flat setup slack is negative", where, -row["slack_setup"]))
        if row["slack_hold"] is not None and row["slack_hold"] < 0:
            failures.append((group, "flat hold slack is negative", where, -row["slack_hold"]))
    shared = defaultdict(int)
    for row in rows:
        if row.get("no_share"):
            shared[row["group"]] += 1
    for group, count in sorted(shared.items()):
        notes.insert(0, f"{group}: {count} ports meet a block port of the same budget and are judged on flat slack alone")
    return rows, mean


def judge_bound(session, lane, name, budget, leaves, setup):
    # raw resets: the lane's bound from its pin, the block's from the block's pin
    block = session["block_bounds"].get(name)
    if block is None:
        raise Unread(f"the block sets no bound on {name}")
    late = extreme([value for leaf in leaves for value in leaf["arrival"].get("-", [None] * 4)[1::2]], max)
    if late is None:
        raise Unread(f"{lane}/{name} has no arrival from the block's pin")
    share = block - budget["bound"]
    row = {"lane": lane, "port": name, "group": f"bound {budget['bound']:g}", "budget": share,
           "slack_setup": setup, "slack_hold": None, "top_setup": late, "top_hold": None}
    row["lane_margin"] = setup - (share - late)
    # where the table gives the lane the block's whole bound, only the lane's part is judged
    row["top_margin"] = share - late if share > 0 else None
    return row


def judge_clocks(session, failures):
    lines = []
    by_clock = defaultdict(list)
    for sink in session["sinks"]:
        by_clock[sink["clock"]].append(sink)
    for clock in sorted(by_clock):
        sinks = by_clock[clock]
        lines.append(f"{clock}: {len(sinks)} sinks")
        lines.append(f"  {'level':8} {'flops':>6} {'srams':>5} {'earliest':>9} {'latest':>8} {'spread':>7} {'mean':>7}")
        levels = sorted({sink["level"] for sink in sinks}, key=lambda level: (level != "top", level))
        for level in levels + ["all"]:
            chosen = [sink for sink in sinks if level in ("all", sink["level"])]
            flops = [sink for sink in chosen if sink["kind"] == "flop"]
            earliest = min(sink["early"] for sink in chosen)
            latest = max(sink["late"] for sink in chosen)
            mean = sum((sink["early"] + sink["late"]) / 2 for sink in flops) / len(flops) if flops else float("nan")
            lines.append(f"  {level:8} {len(flops):6d} {len(chosen) - len(flops):5d} {earliest:9.1f} "
                         f"{latest:8.1f} {latest - earliest:7.1f} {mean:7.1f}")
        latest_sink = max(sinks, key=lambda sink: sink["late"])
        earliest_sink = min(sinks, key=lambda sink: sink["early"])
        spread = latest_sink["late"] - earliest_sink["early"]
        lines.append(f"  latest {latest_sink['late']:.1f} ps at {latest_sink['pin']}")
        lines.append(f"  earliest {earliest_sink['early']:.1f} ps at {earliest_sink['pin']}")
        if latest_sink["late"] > LATEST_ARRIVAL:
            failures.append(("clock", f"{clock}: latest arrival above {LATEST_ARRIVAL:g} ps", latest_sink["pin"],
                             latest_sink["late"]))
        if spread > SPREAD:
            failures.append(("clock", f"{clock}: spread above {SPREAD:g} ps", latest_sink["pin"], spread))
    return lines


def show(value):
    return "-" if value is None else f"{value:.1f}"


def report_session(session, clock_limits):
    failures = []
    notes = []
    lines = [f"{session['corner']} {session['mode']}"]
    for check in ("setup", "hold"):
        worst, total = session["slack"][check]
        lines.append(f"  flat {check}: worst {worst:.1f} ps, total negative {total:.1f} ps")
        if worst < 0:
            failures.append(("flat", f"flat {check} slack is negative", "design", -worst))
    for check in ("setup", "hold"):
        for kind, slack, end in [path for path in session["paths"] if path[0] == check][:LISTED]:
            lines.append(f"    {check} {slack:8.1f}  {end}")

    rows, mean = judge_ports(session, failures, notes)
    lines.append("  mean clock arrival, early and late (ps): " + ", ".join(
        f"{level} {clock} {value['early']:.1f} {value['late']:.1f}" for (level, clock), value in sorted(mean.items())))
    lines.append(f"  {'budget':22} {'ports':>5} {'top part':>9} {'top margin':>11} {'lane margin':>12} "
                 f"{'setup':>7} {'top hold':>9} {'hold':>7}")
    groups = defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    for group, members in sorted(groups.items()):
        lines.append(
            f"  {group:22} {len(members):5d} {show(extreme([row['top_setup'] for row in members], max)):>9} "
            f"{show(extreme([row['top_margin'] for row in members], min)):>11} "
            f"{show(extreme([row['lane_margin'] for row in members], min)):>12} "
            f"{show(extreme([row['slack_setup'] for row in members], min)):>7} "
            f"{show(extreme([row['top_hold'] for row in members], min)):>9} "
            f"{show(extreme([row['slack_hold'] for row in members], min)):>7}")
    for group, members in sorted(groups.items()):
        ordered = sorted(members, key=lambda row: min(
            value for value in (row["top_margin"], row["lane_margin"], row["slack_setup"]) if value is not None))
        for row in ordered[:LISTED]:
            lines.append(f"    {group}: {row['lane']}/{row['port']} top {show(row['top_setup'])} "
                         f"margin {show(row['top_margin'])} lane {show(row['lane_margin'])} "
                         f"slack {show(row['slack_setup'])} hold {show(row['slack_hold'])}")
    if clock_limits:
        lines += ["  " + line for line in judge_clocks(session, failures)]
    lines += [f"  note: {note}" for note in notes[:NOTES]]
    if len(notes) > NOTES:
        lines.append(f"  note: {len(notes) - NOTES} more ports without data of their clock")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--clocks", default="SS:func", help="the session whose clock tree is judged")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    errors = []
    judged_clocks = False
    for path in args.reports:
        try:
            session = read_session(path)
            clock_limits = f"{session['corner']}:{session['mode']}" == args.clocks
            session_lines, session_failures = report_session(session, clock_limits)
        except Unread as error:
            errors.append(str(error))
            continue
        judged_clocks |= clock_limits
        lines += session_lines
        failures += [(f"{session['corner']} {session['mode']}",) + failure for failure in session_failures]
    if not judged_clocks and not errors:
        errors.append(f"no {args.clocks} session, so the clock tree went unjudged")

    # one line for each kind of failure, the full list beside the summary
    kinds = defaultdict(list)
    for session, group, kind, where, excess in failures:
        kinds[(session, group, kind)].append((excess, where))
    lines.append(f"{len(failures)} failures of {len(kinds)} kinds, {len(errors)} errors")
    for (session, group, kind), items in sorted(kinds.items()):
        excess, where = max(items)
        lines.append(f"  {session} {group}: {kind} at {len(items)} pins, worst {where} by {excess:.1f} ps")
    lines += errors
    failure_list = args.summary.rsplit(".", 1)[0] + ".failures"
    with open(failure_list, "w") as file:
        for session, group, kind, where, excess in failures:
            file.write(f"{session} {group}: {where}: {kind} by {excess:.1f} ps\n")
    text = "\n".join(lines) + "\n"
    with open(args.summary, "w") as file:
        file.write(text)
    print(text, end="")
    sys.exit(1 if failures or errors else 0)


if __name__ == "__main__":
    main()
