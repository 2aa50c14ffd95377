#!/usr/bin/env python3
"""Proves the placed netlist equal to the RTL in functional mode.

Usage: run.py WORK_DIR NETLIST STAGES_DIR RTL_FILE...

The checker refuses inputs in its working folder and paths through symbolic
links, so the job runs in the real path of WORK_DIR with its inputs in in/.
"""

import os
import re
import shutil
import subprocess
import sys

TOP = "lae"
REMOVED_PORT = "scan_out"
HERE = os.path.dirname(os.path.abspath(__file__))


def kit_libraries():
    script = "source flow/settings.tcl\nputs [join $slow_libs \\n]\nputs ---\nputs [join $macro_libs \\n]\n"
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    cells, macros = out.split("---\n")
    return cells.split(), macros.split()


def strip_port(text, port):
    """Turns an output port of the top into a plain wire."""
    header = re.search(r"module\s+%s\s*\((.*?)\);" % TOP, text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit("netlist has no port %s" % port)
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s;" % re.escape(port),
                          lambda m: "%swire%s %s;" % (m.group(1), m.group(2) or "", port),
                          text, count=1, flags=re.M)
    if count != 1:
        sys.exit("netlist declares no output %s" % port)
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    work = os.path.realpath(sys.argv[1])
    netlist, stages = sys.argv[2], sys.argv[3]
    rtl = [os.path.abspath(path) for path in sys.argv[4:]]
    cells, macros = kit_libraries()

    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    shutil.copytree(os.path.realpath(stages), os.path.join(work, "in", "st"))
    with open(netlist) as source:
        text = strip_port(source.read(), REMOVED_PORT)
    with open(os.path.join(work, "in", "net.v"), "w") as target:
        target.write(text)

    reference = [os.environ.get("SYNTH", "gatesyn"), "ref", "--top", TOP, "--remove-port", REMOVED_PORT,
                 "--findings", os.path.join(work, "in", "ref.findings"),
                 "-o", os.path.join(work, "in", "ref.v")]
    for lib in cells + macros:
        reference += ["--lib", lib]
    # defines that select a form of the RTL, as synthesis was given them
    for define in os.environ.get("RTL_DEFINES", "").split():
        reference += ["-D", define]
    with open(os.path.join(work, "reference.log"), "w") as log:
        if subprocess.run(reference + rtl, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit("reference failed, see %s/reference.log" % work)

    # Where the RTL leaves a value open (x, undriven, full_case), the netlist
    # may take any value there, as the checker's own notes ask.
    with open(os.path.join(work, "in", "ref.findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    open_values = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    golden_x = "dont_care" if open_values else "free"
    if open_values:
        print("the RTL leaves values open (%s), so golden_x is dont_care" % ", ".join(open_values))

    with open(os.path.join(HERE, "job.yaml.in")) as template:
        job = template.read()
    job = job.replace("@TOP@", TOP).replace("@GOLDEN_X@", golden_x)
    job = job.replace("@LIBERTY@", ", ".join("'%s'" % lib for lib in cells))
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job)

    status = subprocess.run([os.environ.get("EQUIV", "eqcheck"), "--config", "job.yaml"], cwd=work).returncode
    print("equivalence check exit %d (0 is a proof; see %s/eqcheck.log)" % (status, work))
    if status == 0:
        open(os.path.join(work, "pass"), "w").close()
    sys.exit(status)


if __name__ == "__main__":
    main()
