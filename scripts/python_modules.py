# ==============================================================================
#  python_modules.py           Imports of the project's scripts, present
# ==============================================================================

import argparse
import ast
import importlib
import importlib.metadata
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("scripts", nargs="+")
parser.add_argument("--requirements", help="pinned packages that must be installed at their versions")
arguments = parser.parse_args()

# The drawing scripts choose Agg themselves, and no import may look for a display
os.environ.setdefault("MPLBACKEND", "Agg")
failed = False

# ------------------------------------------------------------------------------
#  Imports of each script
# ------------------------------------------------------------------------------
# {(module, name or None): [scripts]}, where name is imported from the module
wanted = {}
for script in arguments.scripts:
    try:
        with open(script) as file:
            tree = ast.parse(file.read(), script)
    except (OSError, SyntaxError) as error:
        print(f"tools-present: FAIL {script} cannot be read by {sys.executable}: {error}")
        failed = True
        continue
    for node in ast.walk(tree):
        if isinstance(node, ast.Import):
            found = [(alias.name, None) for alias in node.names]
        elif isinstance(node, ast.ImportFrom) and node.level == 0:
            found = [(node.module, alias.name) for alias in node.names]
        else:
            continue
        for key in found:
            wanted.setdefault(key, [])
            if script not in wanted[key]:
                wanted[key].append(script)

# ------------------------------------------------------------------------------
#  Import each one
# ------------------------------------------------------------------------------
def fault(module, name):
    """Why module (and name from it) cannot be imported, or None."""
    top = module.split(".")[0]
    for step in dict.fromkeys([top, module]):
        try:
            loaded = importlib.import_module(step)
        except ModuleNotFoundError as error:
            return f"module {error.name} is missing" if error.name else f"module {step} is missing"
        except Exception as error:
            return f"module {step} does not import ({type(error).__name__}: {error})"
    if name is None or name == "*" or hasattr(loaded, name):
        return None
    try:
        importlib.import_module(f"{module}.{name}")
    except ImportError:
        return f"{module} has no {name}"
    return None


faults = {}
for (module, name), scripts in wanted.items():
    reason = fault(module, name)
    if reason:
        faults.setdefault(reason, [])
        faults[reason] += [script for script in scripts if script not in faults[reason]]

for reason, scripts in faults.items():
    print(f"tools-present: FAIL {reason} for {', '.join(scripts)}")
    failed = True

# ------------------------------------------------------------------------------
#  Pinned versions
# ------------------------------------------------------------------------------
if arguments.requirements:
    with open(arguments.requirements) as file:
        pins = re.findall(r"^([A-Za-z0-9_.-]+)==(\S+)", file.read(), re.M)
    for package, version in pins:
        try:
            installed = importlib.metadata.version(package)
        except importlib.metadata.PackageNotFoundError:
            installed = None
        if installed != version:
            print(f"tools-present: FAIL package {package} is {installed or 'missing'}, "
                  f"{arguments.requirements} pins {version}")
            failed = True

if failed:
    sys.exit(1)

modules = {module.split(".")[0] for module, _ in wanted}
print(f"tools-present: PASS {len(modules)} modules of {len(arguments.scripts)} scripts in {sys.executable} "
      f"(Python {sys.version.split()[0]})")
