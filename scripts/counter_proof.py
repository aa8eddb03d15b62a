# Proof of the REJECTED_EDGES counter

import argparse
import csv
import io
import os
import re
import shutil
import signal
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rtl", help="patched spi_regs.sv to prove")
parser.add_argument("sync", help="sync_2ff.sv that spi_regs instantiates")
parser.add_argument("--properties", required=True, help="property block to insert into spi_regs")
parser.add_argument("--config", required=True, help="proof configuration (.sby)")
parser.add_argument("--out", required=True, help="work folder, emptied first")
parser.add_argument("--timeout", type=int, default=120, help="seconds before the run counts as failed")
arguments = parser.parse_args()


def fail(message):
    print("Counter proof: FAIL, %s" % message)
    sys.exit(1)


def closing(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def implication(body):
    """Split a property body at its one top-level implication."""
    depth = 0
    for index in range(len(body) - 2):
        if body[index] == "(":
            depth += 1
        elif body[index] == ")":
            depth -= 1
        elif depth == 0 and body[index:index + 3] in ("|=>", "|->"):
            return body[:index].strip(), body[index:index + 3], body[index + 3:].strip()
    return None, None, body.strip()


def translate(text):
    """Rewrite each concurrent assertion as a clocked immediate one, the form that the Verilog reader accepts."""
    names = []
    pattern = re.compile(r"(?:(\w+)\s*:\s*)?\b(assert|assume|cover)\s+property\s*\(")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return text, names
        line = text.count("\n", 0, match.start()) + 1
        if match.group(2) != "assert":
            fail("line %d holds a concurrent %s, which this script does not translate" % (line, match.group(2)))
        end = closing(text, match.end() - 1)
        if end < 0 or not text[end + 1:].lstrip().startswith(";"):
            fail("line %d holds an assertion without its closing parenthesis" % line)
        body = text[match.end():end]
        original = " ".join(text[match.start():end + 1].split()) + ";"

        # Take the clock and the reset condition
        clock = re.match(r"\s*@\(\s*posedge\s+(\w+)\s*\)\s*", body)
        if not clock:
            fail("line %d holds an assertion without a rising-edge clock" % line)
        body = body[clock.end():]
        disable = "1'b0"
        if body.startswith("disable"):
            condition = re.match(r"disable\s+iff\s*\(", body)
            if not condition:
                fail("line %d holds a reset condition that this script does not read" % line)
            stop = closing(body, condition.end() - 1)
            disable = body[condition.end():stop].strip()
            body = body[stop + 1:]
        antecedent, operator, consequent = implication(body)
        if "##" in body or "|=>" in consequent or "|->" in consequent:
            fail("line %d holds a sequence, which this script does not translate" % line)

        # Check the consequent one cycle after the antecedent, or in its own cycle
        name = match.group(1) or "rtl_assertion_%d" % (len(names) + 1)
        armed = "%s_armed" % name
        enabled = "!(%s)" % disable
        if operator == "|=>":
            block = ("// Checked as written in the RTL: %s\n"
                     "  logic %s = 1'b0;\n\n"
                     "  always @(posedge %s) begin\n"
                     "    %s <= %s && (%s);\n"
                     "  end\n\n"
                     "  always @(posedge %s) begin\n"
                     "    if (%s && %s) begin\n"
                     "      %s: assert (%s);\n"
                     "    end\n"
                     "  end"
                     % (original, armed, clock.group(1), armed, enabled, antecedent, clock.group(1), armed, enabled,
                        name, consequent))
        else:
            condition = enabled if operator is None else "%s && (%s)" % (enabled, antecedent)
            block = ("// Checked as written in the RTL: %s\n"
                     "  always @(posedge %s) begin\n"
                     "    if (%s) begin\n"
                     "      %s: assert (%s);\n"
                     "    end\n"
                     "  end"
                     % (original, clock.group(1), condition, name, consequent))
        print("Counter proof: RTL assertion at line %d checked as %s" % (line, name))
        names.append(name)
        text = text[:match.start()] + block + text[end + 1:].lstrip()[1:]
        position = match.start() + len(block)


def trace(path):
    """Values of the counter, the clear and the event at each step of a VCD trace."""
    wanted = ("rejected_edge_count", "proof_clear", "proof_event")
    codes = {}
    step_code = None
    values = {}
    steps = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["$var"] and words[4] == "smt_step":
                step_code = words[3]
            elif words[:1] == ["$var"] and words[4] in wanted and words[4] not in codes.values():
                codes[words[3]] = words[4]
            elif line.startswith("b") and len(words) == 2:
                if words[1] == step_code and values:
                    steps.append(dict(values))
                elif words[1] in codes:
                    values[codes[words[1]]] = int(words[0][1:].replace("x", "0"), 2)
    if values:
        steps.append(dict(values))
    return steps


# Read the RTL copy and the properties
for path in (arguments.rtl, arguments.sync, arguments.properties, arguments.config):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
with open(arguments.rtl) as handle:
    rtl = handle.read()
with open(arguments.properties) as handle:
    properties = handle.read()
if not re.search(r"^\s*module\s+spi_regs\b", rtl, re.MULTILINE):
    fail("%s holds no module spi_regs" % arguments.rtl)
print("Counter proof: spi_regs from %s" % arguments.rtl)

# Translate the RTL's assertions and insert the properties before endmodule
# Implicit nets are turned off, so that a property naming a signal the RTL lacks fails to read.
rtl, rtl_names = translate(rtl)
last = rtl.rfind("endmodule")
if last < 0:
    fail("%s has no endmodule" % arguments.rtl)
names = re.findall(r"^\s*(\w+)\s*:\s*assert\b", properties, re.MULTILINE)
rtl = "`default_nettype none\n" + rtl[:last] + properties + "\n" + rtl[last:]
print("Counter proof: %d properties inserted from %s" % (len(names), arguments.properties))
names += rtl_names

# Fill the work folder
shutil.rmtree(arguments.out, ignore_errors=True)
os.makedirs(arguments.out)
with open(os.path.join(arguments.out, "spi_regs.sv"), "w") as handle:
    handle.write(rtl)
shutil.copy(arguments.sync, os.path.join(arguments.out, "sync_2ff.sv"))
config = os.path.basename(arguments.config)
shutil.copy(arguments.config, os.path.join(arguments.out, config))
job = os.path.splitext(config)[0]

# Run the proof
if shutil.which("sby") is None:
    fail("the sby command is not installed")
print("Counter proof: running %s in %s" % (config, arguments.out))
# The run gets its own process group, so that a time-out also ends the solvers it started.
run = subprocess.Popen(["sby", "-f", config], cwd=arguments.out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                       text=True, start_new_session=True)
try:
    output = run.communicate(timeout=arguments.timeout)[0]
except subprocess.TimeoutExpired:
    os.killpg(run.pid, signal.SIGKILL)
    run.communicate()
    fail("no result within %d s" % arguments.timeout)
with open(os.path.join(arguments.out, "sby.log"), "w") as handle:
    handle.write(output)
progress = re.compile(r"Status returned by engine|summary: (successful|engine_0 .* returned|  failed)|ERROR|DONE")
for line in output.splitlines():
    if progress.search(line):
        print("Counter proof: %s" % line.split("] ", 1)[-1].strip())

# Read the status of each property
status_path = os.path.join(arguments.out, job, "status")
verdict = open(status_path).read().split()[0] if os.path.isfile(status_path) else "ERROR"
statuses = {}
query = subprocess.run(["sby", "--status", "--statusfmt", "csv", "--latest", config], cwd=arguments.out,
                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
for row in csv.DictReader(io.StringIO(query.stdout[query.stdout.find("time,"):])):
    statuses[row["name"].split(".")[-1]] = row["status"]
for name in names:
    print("Counter proof: %-22s %s" % (name, statuses.get(name, "MISSING")))

# Show the counter along each counterexample
for kind, file_name in (("base case", "trace.vcd"), ("induction step", "trace_induct.vcd")):
    path = os.path.join(arguments.out, job, "engine_0", file_name)
    steps = trace(path) if os.path.isfile(path) else []
    if steps:
        print("Counter proof: counterexample of the %s in %s" % (kind, path))
        for step, values in enumerate(steps):
            print("Counter proof:   step %d  count 0x%08X  clear %d  event %d"
                  % (step, values.get("rejected_edge_count", 0), values.get("proof_clear", 0),
                     values.get("proof_event", 0)))

# Give the verdict
proved = [name for name in names if statuses.get(name) == "PASS"]
if verdict != "PASS" or run.returncode != 0 or len(proved) != len(names):
    failed = [name for name in names if statuses.get(name) not in ("PASS", None, "UNKNOWN")]
    detail = ", failed: %s" % " ".join(failed) if failed else ""
    fail("the run ended %s with %d of %d properties proved%s" % (verdict, len(proved), len(names), detail))
print("Counter proof: PASS, %d properties proved" % len(proved))
