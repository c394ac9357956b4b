#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_key.py  Content keys of the layout stages
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

import yaml

MUST_RUN = 3

# Stages in flow order: ORFS stages whose settings apply, scripts run,
# files read from the results folder, files written there
STAGES = {
    "synth": (
        ["synth"],
        ["SCRIPTS_DIR/synth.sh", "SCRIPTS_DIR/synth_canonicalize.tcl",
         "SCRIPTS_DIR/synth.tcl", "SCRIPTS_DIR/synth_odb.tcl"],
        [],
        ["1_2_yosys.v", "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc", "synchronizers.txt"],
    ),
    "floorplan": (
        ["floorplan"],
        ["SCRIPTS_DIR/floorplan.tcl", "SCRIPTS_DIR/macro_place.tcl",
         "SCRIPTS_DIR/tapcell.tcl", "SCRIPTS_DIR/pdn.tcl"],
        ["1_synth.odb", "1_synth.sdc", "synchronizers.txt"],
        ["2_floorplan.odb", "2_floorplan.sdc"],
    ),
    "place": (
        ["place"],
        ["SCRIPTS_DIR/global_place_skip_io.tcl", "SCRIPTS_DIR/io_placement.tcl",
         "SCRIPTS_DIR/global_place.tcl", "SCRIPTS_DIR/resize.tcl",
         "SCRIPTS_DIR/detail_place.tcl"],
        ["2_floorplan.odb", "2_floorplan.sdc"],
        ["3_place.odb", "3_place.sdc"],
    ),
    "cts": (
        ["cts"],
        ["SCRIPTS_DIR/cts.tcl"],
        ["3_place.odb", "3_place.sdc"],
        ["4_cts.odb", "4_cts.sdc"],
    ),
    "grt": (
        ["grt"],
        ["SCRIPTS_DIR/global_route.tcl"],
        ["4_cts.odb", "4_cts.sdc"],
        ["5_1_grt.odb", "5_1_grt.sdc"],
    ),
    "route": (
        ["route"],
        ["SCRIPTS_DIR/detail_route.tcl", "SCRIPTS_DIR/fillcell.tcl"],
        ["5_1_grt.odb", "5_1_grt.sdc"],
        ["5_3_fillcell.odb"],
    ),
    "eco": (
        ["grt", "route"],
        ["flow/eco_repair.tcl", "flow/eco_detail_route.tcl"],
        ["5_3_fillcell.odb", "5_1_grt.sdc"],
        ["5_4_eco.odb", "5_4_eco.sdc"],
    ),
    "vt": (
        [],
        ["flow/eco_vt_extract.tcl", "flow/eco_vt.tcl"],
        ["5_4_eco.odb", "5_4_eco.sdc"],
        ["5_route.odb", "5_route.sdc"],
    ),
    "final": (
        ["final"],
        ["SCRIPTS_DIR/density_fill.tcl", "SCRIPTS_DIR/final_report.tcl"],
        ["5_route.odb", "5_route.sdc"],
        ["6_final.odb", "6_final.sdc", "6_final.v", "6_final.def", "6_final.spef"],
    ),
    "gds": (
        [],
        ["SCRIPTS_DIR/klayout.sh", "UTILS_DIR/def2stream.py",
         "UTILS_DIR/generate_klayout_tech.py"],
        ["6_final.def"],
        ["6_final.gds"],
    ),
}

# ORFS variables that one stage uses, where variables.yaml gives none or a
# wider one
ASSIGNED = {
    "YOSYS_DEPENDENCIES": "synth", "SYNTH_SCRIPT": "synth", "YOSYS_EXE": "synth",
    "GDS_FILES": "gds", "GDSOAS_FILES": "gds", "ADDITIONAL_GDS": "gds",
    "KLAYOUT_CMD": "gds", "KLAYOUT_TECH_FILE": "gds", "KLAYOUT_DRC_FILE": "gds",
}

# Every stage runs through ORFS's own makefile and step wrapper
COMMON_SCRIPTS = ["FLOW_HOME/Makefile", "SCRIPTS_DIR/variables.mk", "SCRIPTS_DIR/flow.sh"]

# Bookkeeping of make and ORFS: lists of the results present, the command
# line, the environment of the session
IGNORED = {
    "COMMAND_LINE_ARGS", "ISSUE_VARIABLES", "ISSUE_VARIABLES_NAMES",
    "UNSET_VARIABLES_NAMES", "RESULTS_ODB", "RESULTS_DEF", "RESULTS_GDS",
    "RESULTS_OAS", "RESULTS_V", "RUN_LOG_NAME_STEM", "MAKEFLAGS", "MFLAGS",
    "MAKELEVEL", "MAKEFILE_LIST", "SHELL", "PATH", "HOME", "PWD", "OLDPWD",
    "SHLVL", "TERM", "USER", "_", "export", "CURDIR", "GNUMAKEFLAGS",
}

# Environment variables read by Tcl, Python and shell scripts
ENV_NAME = {
    ".tcl": re.compile(
        r"env\((\w+)\)"
        r"|(?:env_var_equals|env_var_exists_and_non_empty|env_var_or_empty"
        r"|source_env_var_if_exists)\s+(\w+)"
        r"|append_env_var\s+\S+\s+(\w+)"),
    ".py": re.compile(r"environ(?:\.get)?[\[(]\s*[\"'](\w+)|getenv\(\s*[\"'](\w+)"),
    ".sh": re.compile(r"\$\{?([A-Z_][A-Z0-9_]*)"),
}
ENV_NAME[".sdc"] = ENV_NAME[".tcl"]
SOURCE = re.compile(r"^\s*(?:log_cmd\s+)?(?:source|read_sdc)\s+(?:-\S+\s+)*(.+?)\s*(?:;.*)?$")


class StageKeyError(Exception):
    pass


# ---------------------------------------------------------------------------
# Hashes
# ---------------------------------------------------------------------------

_digests = {}


# MD5 identifies content here, not a party to trust, and hashes the
# routed databases twice as fast as SHA-256 on this machine
def digest(path):
    real = os.path.realpath(path)
    if real not in _digests:
        content = hashlib.md5(usedforsecurity=False)
        with open(real, "rb") as handle:
            while True:
                block = handle.read(1 << 22)
                if not block:
                    break
                content.update(block)
        _digests[real] = content.hexdigest()
    return _digests[real]


def text_digest(text):
    return hashlib.md5(text.encode(), usedforsecurity=False).hexdigest()


# ---------------------------------------------------------------------------
# Settings as ORFS resolves them
# ---------------------------------------------------------------------------

def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def orfs_settings(command):
    """Origin and value of every make variable, as the stage's ORFS session
    sets them: exported ones from the environment a recipe sees, the others
    as written"""
    with tempfile.TemporaryDirectory(prefix="stage_key_") as folder:
        names = os.path.join(folder, "names")
        values = os.path.join(folder, "env")
        texts = os.path.join(folder, "texts")
        rule = ("stage-key-settings: ; @env -0 > %s"
                "$(file >%s,$(foreach V,$(.VARIABLES),$V:$(firstword $(origin $V))))"
                "$(file >%s,$(foreach V,$(.VARIABLES),$(if $(filter file command override,"
                "$(firstword $(origin $V))),\x02$V\x01$(value $V))))"
                % (values, names, texts))
        environment = dict(os.environ)

        # A dry run (make -n) would only print the rule
        flags = environment.get("MAKEFLAGS", "").split(" ")
        if flags and flags[0] and not flags[0].startswith("-"):
            flags[0] = flags[0].replace("n", "").replace("q", "").replace("t", "")
            environment["MAKEFLAGS"] = " ".join(flags)

        result = subprocess.run(command + ["--eval", rule, "stage-key-settings"],
                                env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not all(os.path.exists(path) for path in (names, values, texts)):
            raise StageKeyError("ORFS settings could not be read (%s):\n%s"
                                % (" ".join(command), result.stdout))
        with open(names) as handle:
            origins = dict(word.rsplit(":", 1) for word in handle.read().split())
        with open(values, "rb") as handle:
            env = {}
            for entry in handle.read().split(b"\0"):
                if b"=" in entry:
                    name, value = entry.decode().split("=", 1)
                    env[name] = value
        with open(texts) as handle:
            written = {}
            for entry in handle.read().split("\x02")[1:]:
                name, _, value = entry.partition("\x01")
                written[name] = value.strip()
    return origins, env, written


def normalize(value, env):
    checkout = os.getcwd() + "/"
    work = env.get("WORK_HOME", "")
    value = value.replace(checkout, "")
    if work:
        value = value.replace(os.path.abspath(work), "<work>").replace(work, "<work>")
    return value


def display_path(path):
    real = os.path.abspath(path)
    here = os.getcwd() + "/"
    return real[len(here):] if real.startswith(here) else real


# ---------------------------------------------------------------------------
# Scripts and the files they source
# ---------------------------------------------------------------------------

def resolve_source(expression, env):
    expression = re.sub(r"\[file join ([^\]]+)\]",
                        lambda match: "/".join(match.group(1).split()), expression)
    expression = re.sub(r"\$\{?(?:::)?env\((\w+)\)\}?",
                        lambda match: env.get(match.group(1), "\0"), expression)
    expression = expression.strip("\"{}")
    if "\0" in expression or "$" in expression or "[" in expression:
        return None
    return expression


def script_closure(roots, env):
    """Files run or sourced from the roots, the env names they read, and
    source lines that name no fixed file."""
    files, names, unresolved = {}, set(), set()
    pending = list(roots)
    while pending:
        path = pending.pop()
        key = display_path(path)
        if key in files:
            continue
        if not os.path.isfile(path):
            raise StageKeyError("script %s is missing" % key)
        files[key] = digest(path)

        # The installed tools are shell wrappers around the binary
        if os.path.getsize(path) < 4096 and os.access(path, os.X_OK):
            with open(path, "rb") as handle:
                head = handle.read()
            if head.startswith(b"#!"):
                for target in re.findall(rb"\bexec\s+(/\S+)", head):
                    if os.path.isfile(target):
                        pending.append(target.decode())
        reader = ENV_NAME.get(os.path.splitext(path)[1])
        if reader is None:
            continue
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in reader.finditer(text):
            names.add(next(group for group in match.groups() if group))
        if not path.endswith((".tcl", ".sdc")):
            continue
        for number, line in enumerate(text.splitlines(), 1):
            match = SOURCE.match(line)
            if not match:
                continue
            target = resolve_source(match.group(1), env)
            if target and os.path.isfile(target):
                pending.append(target)
            else:
                unresolved.add("unresolved %s:%d %s" % (key, number, re.sub(r"\s+", "_", match.group(1))))
    return files, names, unresolved


def stage_scripts(stage, env, eco):
    scripts = STAGES[stage][1]
    if stage == "eco" and not eco:
        return []
    roots = []
    for script in COMMON_SCRIPTS + scripts:
        head, _, tail = script.partition("/")
        if head == "FLOW_HOME":
            head_path = os.path.dirname(env["SCRIPTS_DIR"])
        elif head in ("SCRIPTS_DIR", "UTILS_DIR"):
            head_path = env[head]
        else:
            head_path = head
        roots.append(os.path.join(head_path, tail))
    return roots


# ---------------------------------------------------------------------------
# Keys
# ---------------------------------------------------------------------------

def ingredients(stage, command, results, eco):
    """Sorted lines "kind name digest" from which the stage's key is made"""
    lines = set()
    inputs = STAGES[stage][2]

    # With ECO=0 the repair stage only copies the routed database
    if stage == "eco" and not eco:
        lines.add("setting ECO 0")
    else:
        origins, env, written = orfs_settings(command)
        with open(os.path.join(env["SCRIPTS_DIR"], "variables.yaml")) as handle:
            catalogue = yaml.load(handle, Loader=getattr(yaml, "CSafeLoader", yaml.SafeLoader))

        # Env names every stage's scripts read, to find the unassigned ones
        named = set()
        for other in STAGES:
            named |= script_closure(stage_scripts(other, env, True), env)[1]

        files, names, unresolved = script_closure(stage_scripts(stage, env, eco), env)
        for path, value in files.items():
            lines.add("script %s %s" % (path, value))
        lines.update(unresolved)

        # A setting keys the stages ORFS assigns it to and those whose
        # scripts read it; one that neither places keys every stage. The
        # variables of our own make command line (ECO=1, IR_RUN) reach
        # ORFS too, and count only where ORFS or a script reads them.
        orfs_stages = set(STAGES[stage][0]) | {"All stages"}
        work = os.path.abspath(env.get("WORK_HOME", results))
        given = {word.split("=", 1)[0] for word in command if re.match(r"\w+=", word)}
        for name in sorted(set(origins) | names):
            origin = origins.get(name, "environment")
            if name in IGNORED or not re.fullmatch(r"[A-Za-z_]\w*", name):
                continue
            if origin not in ("file", "command", "override", "environment"):
                continue
            passed = origin in ("file", "override") or name in given
            if not passed and name not in catalogue and name not in names:
                continue
            assigned = catalogue.get(name, {}).get("stages") or []
            if name in ASSIGNED:
                if ASSIGNED[name] != stage and name not in names:
                    continue
            elif not (orfs_stages & set(assigned) or name in names
                      or (not assigned and name not in named)):
                continue
            if name in env:
                value = env[name]
            elif name in written:
                value = "written " + written[name]
            else:
                lines.add("setting %s unset" % name)
                continue
            lines.add("setting %s %s" % (name, text_digest(normalize(value, env))[:16]))

            # Files a setting names are keyed on their content, and
            # scripts on what they source. The design's settings file is
            # keyed through the values it sets, so that a comment or a
            # setting of a later stage leaves a stage alone.
            if name == "DESIGN_CONFIG":
                continue
            for word in value.split():
                if not os.path.isfile(word) or os.path.abspath(word).startswith(work + "/"):
                    continue
                closure, _, unresolved = script_closure([word], env)
                for path, content in closure.items():
                    lines.add("file %s %s" % (path, content))
                lines.update(unresolved)

    for name in inputs:
        path = os.path.join(results, name)
        if not os.path.isfile(path):
            lines.add("input %s missing" % name)
        else:
            lines.add("input %s %s" % (name, digest(path)))
    return sorted(lines)


def make_key(lines):
    return text_digest("\n".join(lines) + "\n")


def read_stamp(path):
    if not os.path.exists(path):
        return None
    stamp = {"key": None, "lines": [], "outputs": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split(" ")
            if words[0] == "key" and len(words) == 2:
                stamp["key"] = words[1]
            elif words[0] == "output" and len(words) == 3:
                stamp["outputs"][words[1]] = words[2]
            elif words[0] in ("setting", "script", "file", "input", "unresolved") and len(words) >= 3:
                stamp["lines"].append(" ".join(words))
            else:
                raise StageKeyError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    if stamp["key"] is None:
        raise StageKeyError("%s: no key line" % path)
    return stamp


def write_stamp(path, key, lines, outputs):
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("key %s\n" % key)
        for line in lines:
            handle.write(line + "\n")
        for name, value in outputs.items():
            handle.write("output %s %s\n" % (name, value))
    os.replace(temporary, path)


def changes(old, new):
    def table(lines):
        return {" ".join(line.split(" ")[:2]): line for line in lines}
    before, after = table(old), table(new)
    changed = []
    for name in sorted(set(before) | set(after)):
        if name not in before:
            changed.append("new %s" % name)
        elif name not in after:
            changed.append("dropped %s" % name)
        elif before[name] != after[name]:
            changed.append("changed %s" % name)
    return changed


def output_digests(stage, results):
    outputs = {}
    for name in STAGES[stage][3]:
        path = os.path.join(results, name)
        if not os.path.isfile(path):
            raise StageKeyError("stage %s left no %s" % (stage, path))
        outputs[name] = digest(path)
    return outputs


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def check(stage, command, results, eco):
    folder = os.path.join(results, "keys")
    stamp_path = os.path.join(folder, stage)
    lines = ingredients(stage, command, results, eco)
    key = make_key(lines)
    stamp = read_stamp(stamp_path)

    reasons = []
    if stamp is None:
        reasons.append("no key recorded")
    elif stamp["key"] != key:
        found = changes(stamp["lines"], lines)
        reasons.extend(found[:12] or ["key format"])
        if len(found) > 12:
            reasons.append("and %d more" % (len(found) - 12))
    else:
        for name, value in stamp["outputs"].items():
            path = os.path.join(results, name)
            if not os.path.isfile(path):
                reasons.append("%s missing" % name)
            elif digest(path) != value:
                reasons.append("%s is not the one this stage wrote" % name)
        if set(stamp["outputs"]) != set(STAGES[stage][3]):
            reasons.append("outputs recorded differ from the stage's list")

    if not reasons:
        print("stage_key: %s is current (key %s)" % (stage, key[:12]))
        return 0
    if dry_run():
        print("stage_key: %s would run: %s" % (stage, "; ".join(reasons)))
        return 0

    print("stage_key: %s runs (key %s): %s" % (stage, key[:12], "; ".join(reasons)))
    os.makedirs(folder, exist_ok=True)
    if stamp is not None:
        os.remove(stamp_path)
    write_stamp(stamp_path + ".pending", key, lines, {})
    return MUST_RUN


def record(stage, results):
    stamp_path = os.path.join(results, "keys", stage)
    pending = read_stamp(stamp_path + ".pending")
    if pending is None:
        raise StageKeyError("no pending key for %s: run its check first" % stage)
    outputs = output_digests(stage, results)
    write_stamp(stamp_path, pending["key"], pending["lines"], outputs)
    os.remove(stamp_path + ".pending")
    print("stage_key: %s recorded (key %s)" % (stage, pending["key"][:12]))
    return 0


def adopt(stages, command, results, eco):
    """Keys for results already present, taken as made from the current files"""
    for stage in stages:
        needed = STAGES[stage][2] + STAGES[stage][3]
        absent = [name for name in needed if not os.path.isfile(os.path.join(results, name))]
        if absent:
            print("stage_key: %s not keyed, %s absent; later stages left as they are"
                  % (stage, " ".join(absent)))
            return 0
        lines = ingredients(stage, command, results, eco)
        key = make_key(lines)
        os.makedirs(os.path.join(results, "keys"), exist_ok=True)
        write_stamp(os.path.join(results, "keys", stage), key, lines, output_digests(stage, results))
        print("stage_key: %s keyed on its present results (key %s)" % (stage, key[:12]))
    return 0


def main():
    # The ORFS make command follows "--" and is kept whole
    argv = sys.argv[1:]
    command = []
    if "--" in argv:
        command = argv[argv.index("--") + 1:]
        argv = argv[:argv.index("--")]

    parser = argparse.ArgumentParser(
        description="Content keys of the layout stages",
        usage="%(prog)s RESULTS {check,record,adopt} STAGE... [--eco 0|1] [-- ORFS make command]")
    parser.add_argument("results", help="the ORFS results folder")
    parser.add_argument("action", choices=["check", "record", "adopt"])
    parser.add_argument("stages", nargs="+", choices=list(STAGES))
    parser.add_argument("--eco", default="0", help="the layout's ECO setting")
    arguments = parser.parse_args(argv)

    eco = arguments.eco == "1"
    if arguments.action != "record" and not command:
        parser.error("the ORFS make command follows --")
    if arguments.action != "adopt" and len(arguments.stages) != 1:
        parser.error("one stage at a time")

    try:
        if arguments.action == "check":
            return check(arguments.stages[0], command, arguments.results, eco)
        if arguments.action == "record":
            return record(arguments.stages[0], arguments.results)
        return adopt(arguments.stages, command, arguments.results, eco)
    except (StageKeyError, OSError, yaml.YAMLError) as error:
        print("stage_key: error: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
