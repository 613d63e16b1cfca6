import argparse
import os
import re
import string
import sys


def fail(message):
    sys.exit(f"generate.py: {message}")


# the netlist's copy without the named outputs, which stay as plain wires
def strip_ports(source, target, ports):
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"no module header in {source}")
    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{source} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"{source} declares no output {port}")
    start, end = header.span(2)
    text = text[:start] + ", ".join(names) + text[end:]
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="netlist copy and job file for the equivalence checker")
    parser.add_argument("--template", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--set", action="append", default=[], metavar="KEY=VALUE")
    args = parser.parse_args()

    for path in [args.template, args.netlist] + args.lib:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    strip_ports(args.netlist, args.netlist_out, args.remove_port)

    values = {
        "netlist": os.path.basename(args.netlist_out),
        "libraries": "[" + ", ".join(f"'{os.path.realpath(path)}'" for path in args.lib) + "]",
    }
    for item in args.set:
        key, equals, value = item.partition("=")
        if not equals:
            fail(f"--set {item} is not KEY=VALUE")
        values[key] = value
    with open(args.template) as handle:
        template = string.Template(handle.read())
    try:
        job = template.substitute(values)
    except KeyError as error:
        fail(f"{args.template} needs a value for {error}")
    except ValueError as error:
        fail(f"{args.template}: {error}")
    with open(args.job, "w") as handle:
        handle.write(job)


main()
