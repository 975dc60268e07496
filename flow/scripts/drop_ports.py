"""Writes a copy of a flat Verilog netlist with the named output ports turned into inner wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header = re.sub(r"\s*\\?\b%s\b\s*,?" % re.escape(port), " ", header, count=1)
header = re.sub(r",\s*$", "", header.rstrip())
text = header + text[header_end:]
for port in ports:
    text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text, count=1)
open(target, "w").write(text)
