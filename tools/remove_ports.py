import argparse
import re
import sys


# the scan outputs are driven only after stitching, so the equivalence check
# compares a copy of the netlist in which they are plain wires
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit("remove_ports: module %s not found in %s" % (args.top, args.netlist))

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit("remove_ports: %s is no port of %s" % (port, args.top))
    kept = [name for name in names if name not in args.port]

    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: "%swire %s%s;" % (match.group(1), match.group(2) or "", port), body, count=1)
        if count != 1:
            sys.exit("remove_ports: no output declaration of %s" % port)

    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):body_start] + body + text[body_end:]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
