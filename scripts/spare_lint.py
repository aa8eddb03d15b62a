#!/usr/bin/env python3
# Strict front-end check of the RTL

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="+", help="every source of the design")
parser.add_argument("--top", required=True)
parser.add_argument("--kit", action="append", default=[], metavar="PREFIX",
                    help="name prefix of the kit cells and macros, which are read as black boxes")
parser.add_argument("--instances", metavar="MODULE",
                    help="module whose parameter sets must all be among the --proved sets")
parser.add_argument("--parameters", default="", metavar="NAME,NAME", help="parameters of --instances, in order")
parser.add_argument("--proved", action="append", default=[], metavar="VALUE,VALUE",
                    help="parameter set that a proof covers")
parser.add_argument("--rule", default="multiple-always-assigns",
                    help="diagnostic that a faulty input must give, and no other error")
parser.add_argument("--expect", choices=("pass", "fail"), default="pass",
                    help="fail: the check passes only when the sources break the rule")
arguments = parser.parse_args()


def say(message):
    print("spare_lint: %s" % message, flush=True)


def fail(message):
    say("FAIL, %s" % message)
    sys.exit(1)


missing = [path for path in arguments.files if not os.path.isfile(path)]
if missing:
    fail("%s is missing" % ", ".join(missing))
try:
    import pyslang
except ImportError:
    fail("the Python package pyslang is not installed")

# Elaborate with loop unrolling off
# A procedural loop variable is no constant, so the target of a loop's assignment is its whole
# variable, as IEEE 1800-2017 section 11.5.3 defines the longest static prefix. slang otherwise
# unrolls loops before it checks the writers of an always_ff variable.
say("%d files, top %s, pyslang %s" % (len(arguments.files), arguments.top, pyslang.__version__))
options = ["slang", "--std", "1800-2017", "--max-loop-analysis-steps", "0", "--ignore-unknown-modules",
           "--top", arguments.top] + arguments.files
driver = pyslang.driver.Driver()
driver.addStandardArgs()
if not driver.parseCommandLine(" ".join(options), pyslang.driver.CommandLineOptions()) \
        or not driver.processOptions():
    fail("slang did not take its options")
driver.parseAllSources()
compilation = driver.createCompilation()
driver.reportCompilation(compilation, True)
analysis = driver.runAnalysis(compilation)
clean = driver.reportDiagnostics(False)

# Sort the errors by rule
engine = driver.diagEngine
rules = {}
for diagnostic in list(compilation.getAllDiagnostics()) + list(analysis.getDiagnostics()):
    severity = engine.getSeverity(diagnostic.code, diagnostic.location)
    if severity in (pyslang.DiagnosticSeverity.Error, pyslang.DiagnosticSeverity.Fatal):
        name = engine.getOptionName(diagnostic.code) or str(diagnostic.code)
        rules[name] = rules.get(name, 0) + 1
say("%d errors, %d warnings%s" % (engine.numErrors, engine.numWarnings,
                                    "".join(", %d %s" % (count, name) for name, count in sorted(rules.items()))))

# Find the black boxes and the parameter sets
unknown = set()
found = []
names = [name for name in arguments.parameters.split(",") if name]


def visit(symbol):
    if symbol.kind == pyslang.ast.SymbolKind.UninstantiatedDef:
        unknown.add(symbol.definitionName)
    elif symbol.kind == pyslang.ast.SymbolKind.Instance and symbol.definition.name == arguments.instances:
        values = {parameter.name: str(parameter.value) for parameter in symbol.body.parameters}
        found.append((symbol.hierarchicalPath, ",".join(values.get(name, "?") for name in names)))
    return pyslang.ast.VisitAction.Advance


compilation.getRoot().visit(visit)
strangers = sorted(name for name in unknown if not name.startswith(tuple(arguments.kit)))
say("%d kit cells and macros read as black boxes" % (len(unknown) - len(strangers)))
if strangers:
    fail("no source for %s" % ", ".join(strangers))

# Check that a proof covers every parameter set
if arguments.instances:
    if not found:
        fail("the design has no instance of %s" % arguments.instances)
    for path, values in found:
        covered = values in arguments.proved
        say("%s: %s %s, %s" % (path, arguments.parameters, values, "proved" if covered else "NOT PROVED"))
    unproved = sorted(set(values for _, values in found) - set(arguments.proved))
    if unproved:
        fail("no proof covers %s %s" % (arguments.parameters, " ".join(unproved)))
    unused = sorted(set(arguments.proved) - set(values for _, values in found))
    if unused:
        fail("the design has no %s with %s %s" % (arguments.instances, arguments.parameters, " ".join(unused)))

# Give the verdict
if arguments.expect == "pass":
    if not clean or rules:
        fail("the sources break %s" % ", ".join(sorted(rules)) if rules else "slang failed")
    say("PASS")
elif arguments.rule not in rules:
    fail("the faulty sources do not break %s" % arguments.rule)
elif set(rules) != {arguments.rule}:
    fail("the faulty sources also break %s" % ", ".join(sorted(set(rules) - {arguments.rule})))
else:
    say("PASS, the faulty sources break %s as expected" % arguments.rule)
