"""Turn output ports of a flat Verilog netlist into plain wires.

Usage: drop_port.py NETLIST MODULE PORT... > OUT
"""
import re
import sys


def main():
    path, module, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(path).read()
    start = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(module), text)
    if not start:
        sys.exit("drop_port: no module %s" % module)
    close = text.index(");", start.end())
    header = text[start.end():close]
    names = [name.strip() for name in header.split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("drop_port: no port %s" % " ".join(sorted(missing)))
    kept = ", ".join(name for name in names if name not in ports)
    end = text.index("endmodule", close)
    body = text[close:end]
    for port in ports:
        pattern = r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port)
        body, count = re.subn(pattern, r"wire\g<1>%s;" % port, body)
        if count != 1:
            sys.exit("drop_port: %s is not one output declaration" % port)
    sys.stdout.write(text[:start.end()] + kept + body + text[end:])


main()
