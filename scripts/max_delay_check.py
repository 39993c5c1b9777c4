#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

PATH_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                "-rise_through", "-fall_through", "-comment"}
PATH_FLAGS = {"-ignore_clock_latency", "-reset_path", "-rise", "-fall"}
THROUGH_OPTIONS = {"-through", "-rise_through", "-fall_through"}
CLOCK_OPTIONS = {"-name", "-period", "-waveform", "-comment"}
CLOCK_FLAGS = {"-add"}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
COMMAND = re.compile(r"^[a-z][a-z_]*$")


class Unparsed(Exception):
    pass


def logical_lines(path):
    # the timer continues a command over several lines with a trailing backslash
    pending = ""
    first = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not pending:
                first = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            yield first, " ".join((pending + line).split())
            pending = ""
    if pending:
        yield first, " ".join(pending.split())


def tokens(line):
    # tcl words: brackets and quotes nest both kinds, braces only braces
    words = []
    current = ""
    depth = []
    closing = {"[": "]", "{": "}", '"': '"'}
    for char in line:
        if depth:
            current += char
            if char == depth[-1]:
                depth.pop()
            elif char == "{" or (char == "[" and depth[-1] != "}"):
                depth.append(closing[char])
            continue
        if char.isspace():
            if current:
                words.append(current)
                current = ""
            continue
        if char in closing:
            depth.append(closing[char])
        elif char in "]}":
            raise Unparsed("unbalanced %s" % char)
        current += char
    if depth:
        raise Unparsed("unbalanced %s" % depth[-1])
    if current:
        words.append(current)
    return words


def object_names(word):
    names = []
    for braced, bare in re.findall(r"get_\w+\s+(?:-\S+\s+)*(?:\{([^}]*)\}|([^\s\[\]{}]+))", word):
        names.extend((braced or bare).split())
    return names


def options(words, valued, flags):
    found = {}
    values = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in flags:
            found[word] = True
        elif word in valued:
            if index + 1 >= len(words):
                raise Unparsed("%s without a value" % word)
            found.setdefault(word, []).append(words[index + 1])
            index += 1
        elif word.startswith("-") and not NUMBER.match(word):
            raise Unparsed("unknown option %s" % word)
        else:
            values.append(word)
        index += 1
    return found, values


def read_constraints(path, clock, exempt):
    periods = []
    bounds = []
    for number, line in logical_lines(path):
        if not line or line.startswith("#"):
            continue
        try:
            words = tokens(line)
            if not COMMAND.match(words[0]):
                raise Unparsed("no command")
            if words[0] == "create_clock":
                found, values = options(words, CLOCK_OPTIONS, CLOCK_FLAGS)
                name = found.get("-name", [None])[-1]
                if name is None and values:
                    name = (object_names(values[-1]) or [None])[0]
                if name != clock:
                    continue
                period = found.get("-period", [""])[-1]
                if not NUMBER.match(period):
                    raise Unparsed("no period")
                periods.append(float(period))
            elif words[0] == "set_max_delay":
                found, values = options(words, PATH_OPTIONS, PATH_FLAGS)
                if len(values) != 1 or not NUMBER.match(values[0]):
                    raise Unparsed("no single delay value")
                through = [name for option in THROUGH_OPTIONS for word in found.get(option, [])
                           for name in object_names(word)]
                bounds.append((float(values[0]), exempt in through, line))
        except Unparsed as reason:
            raise Unparsed("%s line %d, %s: %s" % (path, number, reason, line))
    return periods, bounds


def written_constraints(args, name, sdc):
    written = os.path.join(args.work, name + ".sdc")
    log = os.path.join(args.work, name + ".log")
    if os.path.exists(written):
        os.remove(written)
    environment = dict(os.environ, TIMING_LIBS=" ".join(args.libs), CHECK_NETLIST=args.netlist,
                       DESIGN_TOP=args.top, CHECK_SDC=sdc, CHECK_SDC_OUT=written)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(args.timer) + [args.script], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, "the timer ran past %d s, see %s" % (args.timeout, log)
    if result.returncode != 0:
        return None, "the timer stopped with exit code %d, see %s" % (result.returncode, log)
    if not os.path.exists(written):
        return None, "the timer wrote no constraints, see %s" % log
    return written, None


def check_mode(args, name, sdc):
    # the number of failures and of set_max_delay bounds in one mode
    if not os.path.isfile(sdc):
        print("FAIL %s: no file %s" % (name, sdc))
        return 1, 0
    written, problem = written_constraints(args, name, sdc)
    if problem:
        print("FAIL %s: %s" % (name, problem))
        return 1, 0
    try:
        periods, bounds = read_constraints(written, args.clock, args.exempt_through)
    except Unparsed as reason:
        print("FAIL %s: cannot parse %s" % (name, reason))
        return 1, 0
    if not periods:
        print("FAIL %s: no create_clock of %s in %s" % (name, args.clock, written))
        return 1, len(bounds)
    if len(set(periods)) > 1:
        print("FAIL %s: %s is created with periods %s" % (name, args.clock, ", ".join(map(str, periods))))
        return 1, len(bounds)
    period = periods[0]

    # the exempt bound is the spi_miso enable arc, whose value holds both SPI port delays
    offending = [(value, line) for value, exempt, line in bounds if value > period + 1e-6 and not exempt]
    for value, line in offending:
        print("FAIL %s: %g ns above the %s period of %g ns: %s" % (name, value, args.clock, period, line))

    inside = [value for value, exempt, line in bounds if not exempt]
    outside = [value for value, exempt, line in bounds if exempt]
    summary = "%s: %s %g ns from %s, %d set_max_delay" % (name, args.clock, period, sdc, len(bounds))
    if inside:
        summary += ", the largest %g ns" % max(inside)
    if outside:
        summary += ", %g ns through %s" % (max(outside), args.exempt_through)
    print(("FAIL " if offending else "pass ") + summary)
    return len(offending), len(bounds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="command that runs a Tcl session script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--exempt-through", required=True, metavar="PIN",
                        help="the one bound allowed above the period goes through this pin")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    print("constraints as the timer read them on %s (%s)" % (args.netlist, args.top))
    failures = 0
    bound_count = 0
    for name, sdc in args.mode:
        failed, count = check_mode(args, name, sdc)
        failures += failed
        bound_count += count

    if bound_count == 0:
        print("FAIL no set_max_delay in any mode")
        failures += 1
    print("MAX DELAY CHECK %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
