#!/usr/bin/env python3
"""Write aged copies of the ASAP7 SS Liberty for the SS_aged corner."""

import argparse
import glob
import gzip
import hashlib
import multiprocessing
import os
import re
import subprocess
import sys
import tempfile

SCALE = 1.08
FLAVOURS = ("RVT", "LVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SCALED_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")

TABLE_START = re.compile(r"^\s*(%s)\s*\(([^)]*)\)\s*\{\s*$" % "|".join(SCALED_TABLES))
VALUES_START = re.compile(r"^(\s*)values\s*\(\s*(.*)$")
LIBRARY_LINE = re.compile(r"^(\s*library\s*\(\s*)([A-Za-z0-9_]+)(\s*\)\s*\{\s*)$")
QUOTED = re.compile(r'"([^"]*)"')
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class LibertyError(Exception):
    pass


def open_text(path, mode, packed=None):
    if path.endswith(".gz") if packed is None else packed:
        if "w" in mode:
            raw = open(path, "wb")
            return gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=6), raw
        return gzip.open(path, "rt"), None
    return open(path, mode), None


def scale_row(text, where):
    out = []
    for item in text.split(","):
        item = item.strip()
        if not NUMBER.match(item):
            raise LibertyError("%s: not a number in a scaled table: %r" % (where, item))
        out.append("%.6g" % (float(item) * SCALE))
    return ", ".join(out)


def scale_values(lines, where):
    # values ( "a, b", \ "c, d" ); over one or more lines
    text = "".join(lines)
    body = text[text.index("values") + len("values"):].strip()
    if not (body.startswith("(") and body.rstrip().endswith(");")):
        raise LibertyError("%s: unparsed values statement" % where)
    inner = body[1:body.rstrip().rindex(")")]
    leftover = QUOTED.sub("", inner).replace("\\", "").replace(",", "").strip()
    if leftover:
        raise LibertyError("%s: text outside quotes in values: %r" % (where, leftover))
    rows = QUOTED.findall(inner)
    if not rows:
        raise LibertyError("%s: values statement without rows" % where)
    return QUOTED.sub(lambda m: '"%s"' % scale_row(m.group(1), where), text)


def age_library(source, target):
    reader, _ = open_text(source, "r")
    writer, raw = open_text(target + ".tmp", "w", target.endswith(".gz"))
    counts = dict.fromkeys(SCALED_TABLES, 0)
    renamed = 0
    name = os.path.basename(source)
    try:
        lines = iter(reader)
        number = 0
        for line in lines:
            number += 1
            match = LIBRARY_LINE.match(line)
            if match and renamed == 0:
                line = "%s%s_aged%s\n" % (match.group(1), match.group(2), match.group(3).rstrip("\n"))
                renamed = 1
            emit(writer, line)
            table = TABLE_START.match(line)
            if not table:
                continue
            kind = table.group(1)
            where = "%s:%d %s" % (name, number, kind)
            seen_values = False
            while True:
                line = next(lines, None)
                number += 1
                if line is None:
                    raise LibertyError("%s: file ends inside the table" % where)
                if line.strip() == "}":
                    emit(writer, line)
                    break
                if VALUES_START.match(line):
                    block = [line]
                    while not block[-1].rstrip().endswith(");"):
                        more = next(lines, None)
                        number += 1
                        if more is None:
                            raise LibertyError("%s: file ends inside values" % where)
                        block.append(more)
                    emit(writer, scale_values(block, where))
                    seen_values = True
                    continue
                if line.strip().startswith(("index_1", "index_2", "index_3")):
                    emit(writer, line)
                    continue
                raise LibertyError("%s: unexpected line in a scaled table: %r" % (where, line.strip()))
            if not seen_values:
                raise LibertyError("%s: table without values" % where)
            counts[kind] += 1
    finally:
        reader.close()
        writer.close()
        if raw:
            raw.close()
    if not renamed:
        raise LibertyError("%s: no library (...) line" % name)
    os.replace(target + ".tmp", target)
    return name, counts


def emit(writer, text):
    writer.write(text.encode() if isinstance(writer, gzip.GzipFile) else text)


def count_tables(path):
    reader, _ = open_text(path, "r")
    counts = dict.fromkeys(SCALED_TABLES, 0)
    pattern = re.compile(r"^\s*(%s)\s*\(" % "|".join(SCALED_TABLES))
    with reader:
        for line in reader:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] += 1
    return counts


def aged_name(path):
    base = os.path.basename(path)
    if "_SS_" not in base:
        raise LibertyError("%s: not an SS library" % base)
    return base.replace("_SS_", "_SS_aged_", 1)


def kit_libraries(platform):
    found = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            pattern = os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, flavour))
            matches = sorted(glob.glob(pattern))
            if len(matches) != 1:
                raise LibertyError("expected one library for %s, found %d" % (pattern, len(matches)))
            found.append(matches[0])
    return found


def input_hash(sources):
    digest = hashlib.sha256()
    digest.update(open(os.path.abspath(__file__), "rb").read())
    digest.update(repr(SCALE).encode())
    for path in sources:
        digest.update(os.path.basename(path).encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def work(pair):
    source, target = pair
    try:
        name, counts = age_library(source, target)
        expected = count_tables(source)
        if counts != expected:
            raise LibertyError("%s: scaled %s of %s tables" % (name, counts, expected))
        return name, counts, None
    except (LibertyError, OSError, ValueError) as error:
        return os.path.basename(source), None, str(error)


STA_PROBE = """\
read_liberty {lib}
read_verilog {netlist}
link_design probe
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [get_ports a]
set_output_delay 0 -clock virtual [get_ports y]
set_input_transition 20 [get_ports a]
set_load 2.88 [get_ports y]
report_checks -fields {{slew}} -digits 4 -from [get_ports a] -to [get_ports y]
"""

PROBE_NETLIST = """\
module probe (a, y);
  input a;
  output y;
  {cell} u_probe (.A(a), .Y(y));
endmodule
"""


def probe_delay(lib, cell, folder):
    netlist = os.path.join(folder, "probe.v")
    script = os.path.join(folder, "probe.tcl")
    with open(netlist, "w") as handle:
        handle.write(PROBE_NETLIST.format(cell=cell))
    with open(script, "w") as handle:
        handle.write(STA_PROBE.format(lib=lib, netlist=netlist))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    if result.returncode != 0 or "Error" in text:
        raise LibertyError("sta failed on %s:\n%s" % (lib, text))
    match = re.search(r"^\s*\S+\s+([\d.]+)\s+\S+\s+[v^]\s+u_probe/Y", text, re.M)
    if not match:
        raise LibertyError("no delay for u_probe/Y in sta's report on %s:\n%s" % (lib, text))
    return float(match.group(1))


def check_with_sta(stock, aged, folder):
    cell = "INVx1_ASAP7_75t_R" if "_RVT_" in stock else None
    if cell is None:
        raise LibertyError("the probe needs the RVT INVBUF library")
    before = probe_delay(stock, cell, folder)
    after = probe_delay(aged, cell, folder)
    ratio = after / before
    print("sta: %s delay %.4f ps stock, %.4f ps aged, ratio %.4f" % (cell, before, after, ratio))
    if abs(ratio - SCALE) > 0.002:
        raise LibertyError("aged delay grew by %.2f%%, not %.0f%%" % ((ratio - 1) * 100, (SCALE - 1) * 100))
    for path in sorted(glob.glob(os.path.join(os.path.dirname(aged), "*.lib*"))):
        with open(os.path.join(folder, "load.tcl"), "w") as handle:
            handle.write("read_liberty %s\n" % path)
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(folder, "load.tcl")],
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or "Error" in result.stdout + result.stderr:
            raise LibertyError("sta could not load %s:\n%s" % (path, result.stdout + result.stderr))
    print("sta: every aged library loads")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", help="age only these files (no sta check)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--force", action="store_true")
    args = parser.parse_args()

    sources = args.lib or kit_libraries(args.platform)
    os.makedirs(args.out, exist_ok=True)
    stamp = os.path.join(args.out, "inputs.sha256")
    digest = input_hash(sources)
    targets = [os.path.join(args.out, aged_name(path)) for path in sources]
    current = open(stamp).read().strip() if os.path.exists(stamp) else ""
    if not args.force and current == digest and all(os.path.exists(path) for path in targets):
        print("aged libraries up to date (%s)" % digest[:12])
        return 0
    if os.path.exists(stamp):
        os.remove(stamp)

    with multiprocessing.Pool(max(1, min(args.threads, len(sources)))) as pool:
        results = pool.map(work, list(zip(sources, targets)))
    failed = [(name, error) for name, _, error in results if error]
    for name, counts, error in results:
        if not error:
            print("%-48s %s" % (name, " ".join("%s=%d" % item for item in counts.items())))
    if failed:
        for name, error in failed:
            print("ERROR: %s" % error, file=sys.stderr)
        return 1

    if not args.lib:
        probe = [pair for pair in zip(sources, targets) if "_INVBUF_RVT_" in pair[0]][0]
        with tempfile.TemporaryDirectory(dir=args.out) as folder:
            check_with_sta(probe[0], probe[1], folder)

    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LibertyError as error:
        print("ERROR: %s" % error, file=sys.stderr)
        sys.exit(1)
