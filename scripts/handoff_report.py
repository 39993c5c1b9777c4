#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
import tomllib


class Summary:
    def __init__(self):
        self.rows = []

    def add(self, group, corner, mode, where, figure, value, limit, status, note=""):
        self.rows.append({"group": group, "corner": corner, "mode": mode, "where": where, "figure": figure,
                          "value": value, "limit": limit, "status": status, "note": note})

    def judge(self, group, corner, mode, where, figure, value, limit, unit, note="", below=False, digits=3):
        status = "PASS" if value < limit or (value == limit and not below) else "FAIL"
        self.add(group, corner, mode, where, figure, f"{value:.{digits}f}", f"{limit:g} {unit}", status, note)

    def missing(self, group, where, reason):
        self.add(group, "-", "-", where, "-", "-", "-", "FAIL", reason)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["section"], row["corner"], row["mode"], row["domain"], row["level"], row["figure"])
            figures[key] = float(row["value"])
    return figures


def clock_group(summary, figures, args):
    for corner in args.corner:
        for mode, domains in (("func", args.domain), ("shift", args.domain + ["all_trees"])):
            for domain in domains:
                key = ("clock", corner, mode, domain, "flat")
                if key + ("insertion_max",) not in figures:
                    summary.missing("clock", f"{corner} {mode} {domain}", "no figures in the flat clock report")
                    continue
                srams = int(figures[key + ("srams",)])
                note = f"{int(figures[key + ('registers',)])} registers, {srams} SRAM clock pins"
                summary.judge("clock", corner, mode, domain, "insertion_min", figures[key + ("insertion_min",)],
                              args.insertion_limit, "ns", note)
                summary.judge("clock", corner, mode, domain, "insertion_max", figures[key + ("insertion_max",)],
                              args.insertion_limit, "ns", note)
                if domain == "all_trees":
                    note += ", the shift clock over every tree"
                summary.judge("clock", corner, mode, domain, "skew", figures[key + ("skew",)], args.skew_limit, "ns",
                              note)


def sram_group(summary, figures, args):
    for corner in args.corner:
        for mode in ("func", "shift"):
            for domain in args.domain:
                count = figures.get(("clock", corner, mode, domain, "flat", "srams"))
                if count is None:
                    continue
                pins = sorted(key[4] for key in figures if key[:4] == ("sram", corner, mode, domain)
                              and key[5] == "offset")
                if len(pins) != int(count):
                    summary.missing("sram", f"{corner} {mode} {domain}",
                                    f"{len(pins)} SRAM clock pins listed, {int(count)} in the domain")
                for pin in pins:
                    offset = figures[("sram", corner, mode, domain, pin, "offset")]
                    arrival = figures[("sram", corner, mode, domain, pin, "arrival")]
                    summary.add("sram", corner, mode, f"{domain} {pin}", "offset_ns", f"{offset:+.3f}", "-", "-",
                                f"arrival {arrival:.3f} ns")


def hold_group(summary, figures, args):
    rows = {key[3:5]: value for key, value in figures.items() if key[0] == "hold" and key[5] == "share_pct"}
    counts = {key[3:5]: int(value) for key, value in figures.items() if key[0] == "hold" and key[5] == "count"}
    for level in ("flat", "top", "block"):
        if ("all", level) not in rows:
            summary.missing("hold", level, "no hold-buffer share in the flat clock report")
            continue
        where = {"flat": "both levels", "top": "chip level", "block": "lane level"}[level]
        summary.judge("hold", "-", "-", where, "share_pct", rows[("all", level)], args.hold_limit, "%",
                      f"{counts[('all', level)]} buffers" + (", one lane" if level == "block" else ""), below=True,
                      digits=2)
    domains = sorted({domain for domain, level in rows if domain != "all"})
    for domain in domains:
        for level in ("top", "block"):
            if (domain, level) in rows:
                where = f"{domain}, {'chip' if level == 'top' else 'lanes'}"
                note = f"{counts[(domain, level)]} buffers"
                if domain == "untimed":
                    note += " on a test control held constant in both modes"
                summary.judge("hold", "-", "-", where, "share_pct", rows[(domain, level)], args.hold_limit, "%", note,
                              below=True, digits=2)
    traced = counts.get(("all", "traced"))
    flat = counts.get(("all", "flat"))
    if traced is None or traced != flat:
        summary.missing("hold", "by domain", f"{traced} of {flat} hold buffers given a domain")


def ir_group(summary, args):
    drops = {}
    for level, report_path, limits_path in args.signoff:
        try:
            with open(report_path) as handle:
                report = json.load(handle)
            with open(limits_path, "rb") as handle:
                share = float(tomllib.load(handle)["limits"]["ir_drop_pct"])
        except (OSError, ValueError, KeyError) as error:
            summary.missing("ir", level, f"can't read {report_path} or {limits_path}: {error}")
            continue
        for path, digest in report.get("inputs", {}).items():
            if not path.endswith(".def"):
                continue
            if not os.path.exists(path):
                summary.missing("ir", level, f"{path}, which {report_path} was made from, is missing")
            elif sha256(path) != digest:
                summary.missing("ir", level, f"{report_path} was made from another {path}; run make signoff")
        ir = report.get("checks", {}).get("ir")
        if not ir or not ir.get("items"):
            summary.missing("ir", level, f"no ir check in {report_path}")
            continue
        for note in ir.get("notes", []):
            skipped = re.match(r"not analysed, (.*): (.*)$", note)
            if skipped:
                rails = skipped.group(2).replace(", ", " and ")
                summary.add("ir", args.power_corner, "func", f"{rails}, {level}", "drop_pct", "-", "-",
                            "-", f"not analysed by the sign-off command, {skipped.group(1)}")
        for item in ir["items"]:
            match = re.fullmatch(r"drop/(\S+)", item["name"])
            value = re.match(r"([0-9.]+) %", item.get("text", ""))
            if not match or not value:
                summary.missing("ir", level, f"unread item {item['name']}: {item.get('text', '')}")
                continue
            rail = match.group(1)
            drop = float(value.group(1))
            drops.setdefault(rail, {})[level] = drop
            summary.judge("ir", args.power_corner, "func", f"{rail}, {level}", "drop_pct", drop, share, "%",
                          f"the {level}'s share; sign-off verdict {report.get('verdict')}")
    levels = [level for level, _, _ in args.signoff]
    for rail in args.rail:
        if rail not in drops or sorted(drops[rail]) != sorted(levels):
            summary.missing("ir", rail, f"drop not given at every level ({', '.join(levels)})")
            continue
        total = sum(drops[rail].values())
        summary.judge("ir", args.power_corner, "func", f"{rail}, sum", "drop_pct", total, args.ir_limit, "%",
                      " + ".join(f"{level} {drops[rail][level]:.3f}" for level in levels))


def standard_cells(path, block_master=None):
    cells = 0.0
    macros = 0.0
    blocks = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["kind"].startswith("core") and row["kind"] != "core_spacer":
                cells += float(row["area_um2"])
            elif row["kind"] == "macro":
                if row["master"] == block_master:
                    blocks.append(row["instance"])
                else:
                    macros += float(row["area_um2"])
    return cells, macros, blocks


def utilization_group(summary, args):
    try:
        top_cells, top_macros, blocks = standard_cells(args.cells, args.block_master)
        lane_cells, lane_macros, _ = standard_cells(args.block_cells)
    except (OSError, KeyError, ValueError) as error:
        summary.missing("utilization", "outline", f"can't read the cell lists: {error}")
        return
    if not blocks:
        summary.missing("utilization", "lane bands", f"no {args.block_master} in {args.cells}")
        return
    x0, y0, x1, y1 = args.core
    core = (x1 - x0) * (y1 - y0)
    band = args.band[0] * args.band[1]
    flat = top_cells + top_macros + len(blocks) * (lane_cells + lane_macros)
    note = (f"{top_cells + len(blocks) * lane_cells:.0f} um2 of cells and "
            f"{top_macros + len(blocks) * lane_macros:.0f} um2 of SRAM in {core:.0f} um2")
    summary.add("utilization", "-", "-", "outline (core)", "utilization_pct", f"{100.0 * flat / core:.1f}",
                f"none ({100.0 * args.utilization_plan:g}% at RTL freeze)", "-", note)
    for block in sorted(blocks):
        summary.add("utilization", "-", "-", f"band of {block.replace(chr(92), '')}", "utilization_pct",
                    f"{100.0 * (lane_cells + lane_macros) / band:.1f}", "none", "-",
                    f"{lane_cells:.0f} um2 of cells and {lane_macros:.0f} um2 of SRAM in {band:.0f} um2")


def write_summary(summary, args):
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    fields = ["group", "corner", "mode", "where", "figure", "value", "limit", "status", "note"]
    with open(args.out + ".tsv", "w") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(summary.rows)
    widths = {field: max(len(field), *(len(str(row[field])) for row in summary.rows)) for field in fields[:-1]}
    with open(args.out + ".commit", "w") as handle:
        handle.write(args.commit + "\n")
    with open(args.out + ".txt", "w") as handle:
        handle.write(f"Hand-off reports of {args.build}, commit {args.commit}.\n")
        groups = ["clock"] + (["sram"] if any(row["group"] == "sram" for row in summary.rows) else [])
        for group in groups + ["hold", "ir", "utilization"]:
            handle.write("\n")
            handle.write("  ".join(field.ljust(widths[field]) for field in fields[:-1]) + "  note\n")
            for row in summary.rows:
                if row["group"] == group:
                    handle.write("  ".join(str(row[field]).ljust(widths[field]) for field in fields[:-1]) +
                                 f"  {row['note']}\n")
        failed = [row for row in summary.rows if row["status"] == "FAIL"]
        handle.write("\n")
        for row in failed:
            words = [row[field] for field in ("group", "corner", "mode", "where", "figure", "value") if row[field] != "-"]
            line = "FAIL " + " ".join(words)
            if row["limit"] != "-":
                line += f" against {row['limit']}"
            handle.write(line + (f": {row['note']}" if row["note"] else "") + "\n")
        figures = [row for row in summary.rows if row["value"] != "-" or row["status"] == "FAIL"]
        handle.write(f"hand-off reports {'failed' if failed else 'passed'}: {len(figures)} figures, "
                     f"{len(failed)} failed\n")
    return not any(row["status"] == "FAIL" for row in summary.rows)


def excerpt(args):
    with open(args.summary) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    with open(os.path.join(os.path.dirname(args.summary), "summary.commit")) as handle:
        commit = handle.read().strip()
    verdicts = {}
    for row in rows:
        match = re.search(r"sign-off verdict (\S+)", row["note"]) if row["group"] == "ir" else None
        if match:
            verdicts[row["where"].split(", ")[1]] = match.group(1)
    title = "Hand-off reports"
    lines = [f".. generated by scripts/handoff_report.py excerpt (make reports-excerpt) from {args.summary}", "",
             title, "=" * len(title), ""]
    layout = args.layout_commit or commit
    lines += [f"These are the hand-off reports of commit {commit}, made by ``make reports`` in ``build/reports``",
              f"from the final layout of both levels and the sign-off runs that ``make signoff`` gave at commit {layout}",
              "(" + ", ".join(f"{level} {verdict}" for level, verdict in sorted(verdicts.items())) + ").",
              "Clock figures are flat across the levels, from each clock pad to every register and SRAM clock pin,",
              "at the slow, typical and fast corners with the sign-off extraction of each corner. Static drop comes",
              "from the sign-off command's power analysis at the typical corner.", ""]

    def table(header, body):
        widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
        rule = "  ".join("=" * width for width in widths)
        out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        out += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
        return out + [rule, ""]

    worst = {}
    for row in rows:
        if row["group"] != "clock" or row["value"] == "-":
            continue
        key = (row["mode"], row["where"], row["figure"])
        value = float(row["value"])
        better = min if row["figure"] == "insertion_min" else max
        if key not in worst or better(value, worst[key][0]) == value:
            worst[key] = (value, row["corner"].split("_")[0], row["status"], row["limit"])
    body = []
    for mode, where in sorted({(key[0], key[1]) for key in worst}, key=lambda item: (item[0] != "func", item)):
        low = worst[(mode, where, "insertion_min")]
        high = worst[(mode, where, "insertion_max")]
        skew = worst[(mode, where, "skew")]
        statuses = {low[2], high[2], skew[2]} - {"-"}
        body.append([mode, where, f"{low[0]:.3f} ({low[1]})", f"{high[0]:.3f} ({high[1]})",
                     f"{skew[0]:.3f} ({skew[1]})", "FAIL" if "FAIL" in statuses else "PASS"])
    lines += ["Clock domains, least and greatest insertion and skew over the three corners (ns), against 3.5 ns",
              "and 0.6 ns. In shift mode every tree is fed from the core_clk pad, and the row all_trees is the skew",
              "of that one clock over every register and SRAM clock pin.", ""]
    lines += table(["mode", "domain", "least insertion", "greatest insertion", "skew", "status"], body)

    body = [[row["where"], row["value"], row["note"].split()[0], row["status"]]
            for row in rows if row["group"] == "hold"]
    lines += ["Hold buffers against 8% of the standard-cell area. The lane level is one lane against its own area,",
              "and the rows by domain count all three lanes against the flat area. The untimed buffers drive",
              "scan_en into a clock gate, which both modes hold constant.", ""]
    lines += table(["where", "share (%)", "buffers", "status"], body)

    body = [[row["where"], row["value"], row["limit"], row["status"]]
            for row in rows if row["group"] == "ir" and row["value"] != "-"]
    lines += ["Static IR drop of each rail, by level and summed over the levels, against each level's share and",
              "the specification's 3%.", ""]
    lines += table(["rail and level", "drop (%)", "limit", "status"], body)

    body = [[row["where"], row["value"], row["note"]] for row in rows if row["group"] == "utilization"]
    lines += ["Utilization counts standard cells and SRAMs. No limit applies after RTL freeze, so these figures",
              "are reported only.", ""]
    lines += table(["area", "utilization (%)", "content"], body)

    unjudged = ("Not judged: the static drop at the slow and fast corners, "
                "which the sign-off command does not analyse, and utilization. " +
                " ".join(f"{row['where'].split(', ')[0]} at the {row['where'].split(', ')[1]} level are "
                         f"{row['note']}." for row in rows if row["group"] == "ir" and row["status"] == "-"))
    lines += textwrap.wrap(unjudged, 110) + [""]
    failed = [row for row in rows if row["status"] == "FAIL"]
    figures = [row for row in rows if row["value"] != "-" or row["status"] == "FAIL"]
    lines.append(f"The reports hold {len(figures)} figures, and {len(failed)} of them failed.")
    for row in failed:
        if row["value"] == "-":
            lines.append(f"Failed: {row['group']} {row['where']}, {row['note']}.")
        else:
            lines.append(f"Failed: {row['group']} {row['where']} {row['figure']} {row['value']} against {row['limit']}.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="hand-off reports: clock domains, hold buffers, static IR drop "
                                                 "and utilization, each figure against its limit")
    commands = parser.add_subparsers(dest="command", required=True)
    report = commands.add_parser("report")
    report.add_argument("--figures", required=True, help="figures of the flat clock report")
    report.add_argument("--corner", nargs="+", required=True)
    report.add_argument("--domain", nargs="+", required=True, help="functional clock domains")
    report.add_argument("--signoff", nargs=3, action="append", required=True, metavar=("LEVEL", "REPORT", "LIMITS"))
    report.add_argument("--rail", nargs="+", default=["VDD", "VSS"])
    report.add_argument("--power-corner", required=True, help="the corner of the sign-off command's power analysis")
    report.add_argument("--cells", required=True, help="cell list of the top's final database")
    report.add_argument("--block-cells", required=True, help="cell list of the lane's final database")
    report.add_argument("--block-master", required=True)
    report.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    report.add_argument("--band", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    report.add_argument("--utilization-plan", type=float, required=True, help="utilization of the outline at RTL freeze")
    report.add_argument("--insertion-limit", type=float, required=True)
    report.add_argument("--skew-limit", type=float, required=True)
    report.add_argument("--hold-limit", type=float, required=True)
    report.add_argument("--ir-limit", type=float, required=True)
    report.add_argument("--sram-pins", action="store_true",
                        help="list every SRAM clock pin of the flat clock report with its offset")
    report.add_argument("--build", required=True)
    report.add_argument("--out", required=True, help="stem of the summary; .txt and .tsv are written")
    write = commands.add_parser("excerpt")
    write.add_argument("--summary", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--layout-commit", help="commit of the make signoff run that built the layout, where it differs")
    report.add_argument("--commit", default=subprocess.run(
        ["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip() or "unknown")
    args = parser.parse_args()

    if args.command == "excerpt":
        excerpt(args)
        return

    summary = Summary()
    try:
        figures = read_figures(args.figures)
    except (OSError, KeyError, ValueError) as error:
        figures = {}
        summary.missing("clock", "flat clock report", f"can't read {args.figures}: {error}")
    clock_group(summary, figures, args)
    if args.sram_pins:
        sram_group(summary, figures, args)
    hold_group(summary, figures, args)
    ir_group(summary, args)
    utilization_group(summary, args)
    passed = write_summary(summary, args)
    with open(args.out + ".txt") as handle:
        sys.stdout.write(handle.read())
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
