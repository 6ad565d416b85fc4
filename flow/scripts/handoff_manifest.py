# ----------------------------------------------------------------------------
# handoff_manifest.py : manifest of the hand-off set
# ----------------------------------------------------------------------------
import hashlib
import json
import os
import re
import subprocess
import sys

manifest_file = sys.argv[1]
levels        = sys.argv[2:]
handoff_root  = os.environ.get("HANDOFF_ROOT", "build/handoff")
run_dirs      = os.environ.get("HANDOFF_RUNS", "").split()
corners       = ("slow", "typ", "fast")


def fail(message):
    print("handoff_manifest: " + message, file=sys.stderr)
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode not in (0, 1):
        fail("git %s failed: %s" % (" ".join(arguments), result.stderr.strip()))
    return result


if not levels:
    fail("no level given")

# ----------------------------------------------------------------------------
# Commit
# ----------------------------------------------------------------------------
# Build inputs are every tracked or new file outside the documents and run
# records.
inputs = [".", ":(exclude)doc", ":(exclude)runs", ":(exclude)README.rst"]
head = git("rev-parse", "HEAD")
if head.returncode:
    fail("this checkout has no commit: " + head.stderr.strip())
commit = head.stdout.strip()
changed = git("diff", "--name-only", "HEAD", "--", *inputs).stdout.split()
changed += git("ls-files", "--others", "--exclude-standard", "--", *inputs).stdout.split()
changed = sorted(set(changed))

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
# file name pattern   kind
kinds = [
    (r"{0}\.gds",                 "layout (GDS)"),
    (r"{0}\.lef",                 "abstract (LEF)"),
    (r"{0}_(\w+)\.lib",           "timing model (Liberty)"),
    (r"{0}\.v",                   "netlist"),
    (r"{0}_(\w+)\.spef",          "parasitics (SPEF)"),
    (r"{0}_(\w+)\.sdc",           "constraints (SDC)"),
    (r"{0}\.chains",              "scan chain order"),
    (r"{0}_scan\.txt",            "scan description"),
    (r"{0}_em\.txt",              "electromigration"),
    (r"{0}_ir\.txt",              "IR drop of the die"),
    (r"{0}_ir_drop\.png",         "drop map of the die"),
    (r"handoff_check\.txt",       "hand-off set check"),
    (r"manifest\.txt",            "manifest of the level"),
]
conditions = {
    "scan description": "shift, capture",
    "electromigration": "1.25 x peak power",
    "IR drop of the die": "peak, 1.25 x peak",
    "drop map of the die": "1.25 x peak power",
}

rows = []
databases = []
for level in levels:
    folder = os.path.join(handoff_root, level)
    if not os.path.isdir(folder):
        fail(folder + " does not exist")
    database = os.path.join("build", level, "6_final.odb")
    if not os.path.isfile(database):
        fail(database + " does not exist")
    databases.append((level, database, digest(database)))
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if os.path.abspath(path) == os.path.abspath(manifest_file):
            continue
        for pattern, kind in kinds:
            match = re.fullmatch(pattern.format(re.escape(level)), name)
            if match:
                break
        else:
            fail("%s is no file of the hand-off set" % path)
        condition = match.group(1) if match.groups() else conditions.get(kind, "-")
        if kind in ("timing model (Liberty)", "parasitics (SPEF)") and condition not in corners:
            fail("%s is of no corner of the flow" % path)
        rows.append((level, name, kind, condition, os.path.getsize(path), digest(path)))
if not rows:
    fail("the hand-off folders hold no file")

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Runs with the databases they read
runs = []
for run in run_dirs:
    report = os.path.join(run, "report.json")
    flat_log = os.path.join(run, "logs", "flat_ir.log")
    if os.path.isfile(report):
        with open(report) as handle:
            data = json.load(handle)
        read = ["%s %s" % (path, value[:12]) for path, value in sorted(data.get("inputs", {}).items())
                if path.endswith("6_final.odb")]
        checks = data.get("checks", {})
        state = ", ".join("%s %s" % (check, checks.get(check, {}).get("status", "not run")) for check in ("power", "ir"))
        runs.append((run, "report.json", digest(report),
                     "read %s; verdict %s (%s)" % (", ".join(read) or "no final database", data.get("verdict"), state)))
    elif os.path.isfile(flat_log):
        stamp = os.path.join(run, "stamps", "flat_die")
        if not os.path.isfile(stamp):
            fail(stamp + " does not exist")
        with open(stamp) as handle:
            read = ["%s %s" % (fields[1], fields[0][:12]) for fields in (line.split() for line in handle)
                    if len(fields) == 2 and fields[1].endswith("6_final.odb")]
        with open(flat_log) as handle:
            verdict = re.search(r"FLW-043[23]\] (.*)", handle.read())
        runs.append((run, "logs/flat_ir.log", digest(flat_log),
                     "flat die of %s; %s" % (", ".join(read), verdict.group(1) if verdict else "no verdict")))
    else:
        fail("%s holds neither a sign-off report nor a flat IR log" % run)

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
lines = [
    "# generated by flow/scripts/handoff_manifest.py",
    "Hand-off manifest of %s" % " and ".join(levels),
    "",
    "commit    %s" % commit,
]
if changed:
    lines.append("changes   %d build inputs differ from the commit: %s" % (len(changed), ", ".join(changed)))
else:
    lines.append("changes   none to the build inputs")
lines += ["", "%-12s %-34s %s" % ("level", "final database", "sha256")]
lines += ["%-12s %-34s %s" % row for row in databases]
lines += ["", "%-26s %-18s %-64s  %s" % ("run", "file", "sha256", "content")]
lines += ["%-26s %-18s %-64s  %s" % row for row in runs]
lines += ["", "%-12s %-24s %-24s %-18s %12s  %s" % ("level", "file", "kind", "corner or mode", "bytes", "sha256")]
lines += ["%-12s %-24s %-24s %-18s %12d  %s" % row for row in rows]

os.makedirs(os.path.dirname(manifest_file) or ".", exist_ok=True)
with open(manifest_file + ".partial", "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(manifest_file + ".partial", manifest_file)
print("handoff_manifest: %d files of %s at %s%s in %s" % (len(rows), " and ".join(levels), commit[:12],
                                                          ", with changed inputs" if changed else "", manifest_file))
