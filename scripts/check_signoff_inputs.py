# Holds a sign-off target of the Makefile to the build files that its sign-off configuration names:
# each one must be made by what the target does before it runs the sign-off command, so that the target
# run in an empty build folder leaves none of them missing for the command.
# The graph comes from make's own database (make -pq FORCE, which runs no recipe), with its explicit
# rules, their grouped targets ("Also makes") and the project's pattern rules, and it follows each
# sub-make that a reached target's recipe starts ($(MAKE) or a variable that holds a make command line
# with its assignments) into that make's own database.
# It judges make's rules, not what their recipes do: a file that a recipe writes without naming it as a
# target is not counted, and the files that a named file reads in turn (such as the constraint files
# that a mode's file sources) are not judged.
# Run as python3 scripts/check_signoff_inputs.py CONFIG TARGET [NAME=VALUE ...]; the assignments go to
# every make that the check asks. Exit 0 when every file is reached, 1 when one is not, 2 when the
# check cannot be made.
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

root = Path(__file__).resolve().parent.parent


def error(message):
    print(f"ERROR {message}", flush=True)
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("config", help="sign-off configuration, such as signoff/bcfe_eco3.toml")
parser.add_argument("target", help="the make target that builds what the configuration names and then runs "
                    "the sign-off command on it")
parser.add_argument("--command-variable", default="SIGNOFF",
                    help="the make variable that names the sign-off command in the target's recipe")
parser.add_argument("--drop-prerequisite", nargs=2, metavar=("TARGET", "PREREQUISITE"),
                    help="delete one prerequisite of a top-level target before checking (self-test)")
parser.add_argument("assignments", nargs="*", metavar="NAME=VALUE",
                    help="variable assignments given to every make that the check asks")
arguments = parser.parse_args()
for assignment in arguments.assignments:
    if "=" not in assignment:
        error(f"{assignment!r} is not NAME=VALUE")


def build_paths(value, found):
    """Every string under value that names a file in build/."""
    if isinstance(value, str):
        if value.startswith("build/"):
            found.add(value)
    elif isinstance(value, dict):
        for item in value.values():
            build_paths(item, found)
    elif isinstance(value, list):
        for item in value:
            build_paths(item, found)


def load_config(path, found, seen):
    if path in seen:
        return
    seen.add(path)
    if not (root / path).is_file():
        error(f"{path} is missing")
    try:
        config = tomllib.loads((root / path).read_text())
    except tomllib.TOMLDecodeError as exception:
        error(f"{path}: {exception}")
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        load_config(include, found, seen)
    design = config.get("design")
    if design is not None:
        if not (root / design).is_file():
            error(f"{design}, the design of {path}, is missing")
        try:
            build_paths(json.loads((root / design).read_text()), found)
        except json.JSONDecodeError as exception:
            error(f"{design}: {exception}")
    build_paths({key: value for key, value in config.items() if key not in ("include", "design")}, found)


required = set()
load_config(arguments.config, required, set())
# The command writes its own folder
required = {path for path in required if not path.startswith("build/signoff/")}
if not required:
    error(f"{arguments.config} names no file in build/")


# The makes that the check asks see only the assignments given to it, not those of a make that runs it
MAKE_ENVIRONMENT = {name: value for name, value in os.environ.items()
                    if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}


def make_database(assignments):
    result = subprocess.run(["make", "--no-print-directory", "-pq", "FORCE", *assignments],
                            cwd=root, env=MAKE_ENVIRONMENT, capture_output=True,
                            text=True)
    # -q exits 1 when FORCE is out of date; 2 is make's own error
    if result.returncode not in (0, 1) or "\n# Files\n" not in result.stdout:
        error(f"make -pq FORCE {' '.join(assignments)} failed ({result.returncode}): {result.stderr.strip()}")
    return result.stdout


def expand(text, assignments):
    """text with make's references expanded, after the project's makefiles are read."""
    marker = "@@check_signoff_inputs@@"
    # a second makefile on standard input prints it once the project's are read
    result = subprocess.run(["make", "--no-print-directory", "-f", "Makefile", "-f", "-", "-q", "FORCE",
                             *assignments],
                            input=f"$(info {marker}{text})\n", cwd=root, env=MAKE_ENVIRONMENT, capture_output=True,
                            text=True)
    lines = [line for line in result.stdout.split("\n") if line.startswith(marker)]
    if result.returncode not in (0, 1) or len(lines) != 1:
        error(f"make could not expand {text!r}: {result.stderr.strip()}")
    return lines[0][len(marker):]


def parse_database(text):
    """Explicit rules {target: prerequisites}, their recipes {target: lines} and pattern rules
    [(targets, prerequisites)]."""
    explicit, recipes, patterns, grouped = {}, {}, [], {}
    section = None
    lines = text.split("\n")
    not_a_target = False
    current = None
    for index, line in enumerate(lines):
        if line.startswith("# Implicit Rules"):
            section, current = "implicit", None
            continue
        if line.startswith("# Files"):
            section, current = "files", None
            continue
        if re.match(r"# (Pattern-specific|VPATH|Directories|files hash|\d+ implicit rules|variable set hash)", line):
            section, current = None, None
            continue
        if line == "# Not a target:":
            not_a_target = True
            continue
        if section is None:
            continue
        if line.startswith("\t"):
            if current is not None:
                for target in current:
                    recipes.setdefault(target, []).append(line[1:])
            continue
        if not line or line.startswith(("#", " ")):
            if not line:
                current = None
            continue
        match = re.match(r"^(.+?)(&?::?)(?:\s(.*))?$", line)
        if match is None or "=" in match.group(1):
            continue
        if not_a_target:
            not_a_target = False
            current = None
            continue
        targets = match.group(1).split()
        prerequisites = (match.group(3) or "").replace("|", " ").split()
        if section == "implicit":
            current = None
            if any("%" in target for target in targets):
                patterns.append((targets, prerequisites))
            continue
        also = []
        for follow in lines[index + 1:index + 8]:
            if not follow.startswith("#"):
                break
            if follow.startswith("#  Also makes:"):
                also = follow.split(":", 1)[1].split()
        current = targets
        for target in targets:
            explicit.setdefault(target, set()).update(prerequisites)
        for other in also:
            explicit.setdefault(other, set()).update(prerequisites + targets)
            grouped[other] = targets[0]
    # a file target that no recipe writes is not made, whatever its prerequisites
    written = {target for target in explicit
               if recipes.get(target) or recipes.get(grouped.get(target))}
    return explicit, recipes, patterns, written


def reach(start, explicit, patterns, written):
    """Every target that start reaches, with how it is made ('' for a target that no recipe writes)."""
    made, queue = {}, [start]
    while queue:
        node = queue.pop()
        if node in made:
            continue
        if node in explicit:
            made[node] = "rule" if node in written else ""
            queue.extend(explicit[node])
            continue
        for targets, prerequisites in patterns:
            # the project's pattern rules make files in build/; make's built-in ones are not wanted here
            if not all(target.startswith("build/") for target in targets):
                continue
            stem = None
            for target in targets:
                head, tail = target.split("%", 1)
                if node.startswith(head) and node.endswith(tail) and len(node) > len(head) + len(tail):
                    stem = node[len(head):len(node) - len(tail)]
                    break
            if stem is not None:
                made[node] = "pattern " + " ".join(targets)
                queue.extend(prerequisite.replace("%", stem) for prerequisite in prerequisites)
                break
    return made


def sub_makes(line, assignments):
    """(assignments, targets) of each make that a recipe line starts."""
    found = []
    for match in re.finditer(r"\$\((\w+)\)\s+([^;|&<>\\]*)", line):
        variable = match.group(1)
        try:
            rest = shlex.split(match.group(2))
        except ValueError:
            error(f"cannot read the words of {line!r}")
        if variable == "MAKE":
            command = ["make"]
        elif variable.endswith("MAKE"):
            command = shlex.split(expand(f"$({variable})", assignments))
            if not command or Path(command[0]).name != "make":
                error(f"$({variable}) does not start a make: {command[:1]}")
        else:
            continue
        # references in the line's own words take the values of the make that runs the line
        rest = [shlex.split(expand(shlex.quote(word), assignments))[0] if "$" in word else word for word in rest]
        words = command[1:] + rest
        extra = [word for word in words if "=" in word and not word.startswith("-")]
        targets = [word for word in words if "=" not in word and not word.startswith("-")]
        if not targets:
            error(f"a sub-make with no target in {line!r}")
        found.append((extra, targets))
    return found


command_reference = f"$({arguments.command_variable})"
made = {}
graphs = {}
queue = [(tuple(arguments.assignments), arguments.target)]
followed = set()
while queue:
    assignments, target = queue.pop()
    if (assignments, target) in followed:
        continue
    followed.add((assignments, target))
    if assignments not in graphs:
        graphs[assignments] = parse_database(make_database(list(assignments)))
        if arguments.drop_prerequisite and assignments == tuple(arguments.assignments):
            dropped_target, dropped = arguments.drop_prerequisite
            if dropped not in graphs[assignments][0].get(dropped_target, set()):
                error(f"{dropped} is not a prerequisite of {dropped_target}")
            graphs[assignments][0][dropped_target].discard(dropped)
    explicit, recipes, patterns, written = graphs[assignments]
    if target not in explicit:
        error(f"make {' '.join(assignments[len(arguments.assignments):])} has no target {target}")
    reached = reach(target, explicit, patterns, written)
    extra = len(assignments) - len(arguments.assignments)
    label = f"make {target}" + (f" (a sub-make with {extra} assignments)" if extra else "")
    print(f"{label}: {len(reached)} targets reached")
    for node, how in reached.items():
        if how:
            made.setdefault(node, f"{how}, {label}")
        lines = recipes.get(node, [])
        if node == arguments.target and not extra:
            # the sign-off target's own recipe counts only up to the sign-off command
            text = "\n".join(lines)
            if command_reference not in text:
                error(f"the recipe of {node} does not run {command_reference}")
            lines = text[:text.index(command_reference)].split("\n")
        for line in lines:
            for sub_assignments, sub_targets in sub_makes(line, list(assignments)):
                for sub_target in sub_targets:
                    queue.append((tuple(list(assignments) + sub_assignments), sub_target))

missing = sorted(path for path in required if path not in made)
for path in sorted(required):
    if path in made:
        print(f"ok   {path} ({made[path]})")
    else:
        print(f"FAIL {path} is named by the configuration, and no rule that the target reaches makes it")
print(f"{len(required) - len(missing)} of {len(required)} build files that {arguments.config} names are made by make {arguments.target}")
sys.exit(1 if missing else 0)
