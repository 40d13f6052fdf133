import re
import sys

netlist, ports = sys.argv[1], sys.argv[2:]
text = open(netlist).read()
for port in ports:
    text, header = re.subn(r"(module\s+\w+\s*\([^;]*?)\b%s\s*,\s*" % port, r"\1", text, count=1)
    if not header:
        text, header = re.subn(r",\s*%s\s*\)\s*;" % port, ");", text, count=1)
    text, declared = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", text, count=1, flags=re.M)
    if not header or not declared:
        sys.exit("%s: no output port %s" % (netlist, port))
sys.stdout.write(text)
