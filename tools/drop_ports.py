import re
import sys

# turns the named output ports of the top module into plain wires
source, target, top = sys.argv[1:4]
ports = set(sys.argv[4:])
text = open(source).read()
start = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
if not start:
    sys.exit(f"no module {top} in {source}")
header = [name.strip() for name in start.group(1).split(",")]
missing = ports - set(header)
if missing:
    sys.exit(f"no port {' '.join(sorted(missing))} on {top}")
kept = ",\n    ".join(name for name in header if name not in ports)
text = text[:start.start(1)] + "\n    " + kept + text[start.end(1):]
for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)};", rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
open(target, "w").write(text)
