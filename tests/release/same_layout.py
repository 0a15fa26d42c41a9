# Layout against a release's digests

import argparse
import hashlib
import struct
import sys


def digest(path):
    # GDS files are compared with the dates of their library and structure headers zeroed, since every stream
    # writes the time of day there
    data = bytearray(open(path, "rb").read())
    if path.endswith(".gds"):
        index = 0
        while index + 4 <= len(data):
            length, kind = struct.unpack(">HH", data[index:index + 4])
            if length < 4:
                break
            if kind in (0x0102, 0x0502):
                data[index + 4:index + length] = bytes(length - 4)
            index += length
    return hashlib.sha256(data).hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--digests", required=True, help="file of 'digest name' lines")
parser.add_argument("--write", action="store_true", help="write the digests of the given files in place of comparing")
parser.add_argument("--some", action="store_true", help="compare the given files alone, not every recorded one")
parser.add_argument("files", nargs="+", help="NAME=PATH")
arguments = parser.parse_args()

files = dict(entry.split("=", 1) for entry in arguments.files)
if arguments.write:
    with open(arguments.digests, "w") as handle:
        for name, path in files.items():
            handle.write("%s %s\n" % (digest(path), name))
            print("layout: %s %s" % (name, path))
    sys.exit(0)

expected = {}
with open(arguments.digests) as handle:
    for line in handle:
        if line.strip() and not line.startswith("#"):
            value, name = line.split()
            expected[name] = value
failed = []
for name, path in files.items():
    if name not in expected:
        print("layout: FAIL %s has no recorded digest" % name)
        failed.append(name)
        continue
    found = digest(path)
    same = found == expected[name]
    print("layout: %s %s %s" % ("same" if same else "FAIL differs", name, path))
    if not same:
        failed.append(name)
missing = [] if arguments.some else sorted(set(expected) - set(files))
for name in missing:
    print("layout: FAIL %s is recorded but was not given" % name)
if failed or missing:
    sys.exit("layout: FAIL")
print("layout: PASS, %d file%s as released" % (len(files), "" if len(files) == 1 else "s"))
