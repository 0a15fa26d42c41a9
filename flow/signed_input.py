#!/usr/bin/env python3
# Sign-off input guard

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib


def fail(message):
    print("handoff: " + message)
    sys.exit(1)


def expand(path, variables):
    # Paths in a configuration may hold $NAME from its [vars] or from the environment, as the sign-off reads them
    def value(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        fail("cannot expand $%s in %s" % (name, path))
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, path)


def configured_file(config_path, role):
    # The file that a configuration names for a role, in its own [files] table or in one that it includes
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    variables = config.get("vars", {})
    if role in config.get("files", {}):
        return expand(config["files"][role], variables)
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        with open(include, "rb") as handle:
            files = tomllib.load(handle).get("files", {})
        if role in files:
            return expand(files[role], variables)
    fail("%s names no %s file" % (config_path, role))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser(description="Stop unless a sign-off run judged exactly this file as its odb or gds")
parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
parser.add_argument("--role", required=True, choices=["odb", "gds"])
parser.add_argument("--config", help="configuration of that run, signoff/NAME.toml by the report's name if not given")
parser.add_argument("file")
args = parser.parse_args()

# Read the run's report and its configuration
report_path = os.path.join(args.signoff, "report.json")
try:
    with open(report_path) as handle:
        report = json.load(handle)
    name = report["name"]
    inputs = report["inputs"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail("cannot read the name and inputs of %s (%s)" % (report_path, error))
config_path = args.config or os.path.join("signoff", name + ".toml")
if not os.path.isfile(config_path):
    fail("no configuration %s for the sign-off run %s" % (config_path, name))

# Find the run's own entry for the role
# The inputs also list a [frozen] start, the partition's GDS and the views, so only the entry at the path that the
# configuration gives for the role counts.
try:
    judged = configured_file(config_path, args.role)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail("cannot read %s (%s)" % (config_path, error))
entries = {os.path.abspath(path): digest for path, digest in inputs.items()}
recorded = entries.get(os.path.abspath(judged))
if recorded is None:
    fail("%s lists no %s at %s, the path that %s gives" % (report_path, args.role, judged, config_path))

# Compare the file with it
if not os.path.isfile(args.file):
    fail("missing " + args.file)
actual = sha256(args.file)
if actual != recorded:
    fail("%s (%s) is not the %s that the sign-off in %s judged (%s, %s)" % (
        args.file, actual[:16], args.role, args.signoff, judged, recorded[:16]))
print("handoff: %s is the %s that %s judged (%s)" % (args.file, args.role, name, actual[:16]))
