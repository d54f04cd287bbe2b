import re
import sys

# turns the named output ports of the top module into plain wires, and cuts
# the nets named by --cut INSTANCE/PIN=NAME: the pin then drives the new output
# NAME_out, and its former net is driven by the new input NAME_in
usage = "usage: drop_ports.py SOURCE TARGET TOP [--cut INSTANCE/PIN=NAME].. [PORT].."
if len(sys.argv) < 4:
    sys.exit(usage)
source, target, top = sys.argv[1:4]
ports = set()
cuts = []
words = iter(sys.argv[4:])
for word in words:
    if word == "--cut":
        path, _, name = next(words, "").partition("=")
        instance, _, pin = path.rpartition("/")
        if not (instance and pin and name):
            sys.exit(usage)
        cuts.append((instance, pin, name))
    else:
        ports.add(word)

text = open(source).read()
start = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
if not start:
    sys.exit(f"no module {top} in {source}")
end = text.find("\nendmodule", start.end())
header = [name.strip() for name in start.group(1).split(",")]
missing = ports - set(header)
if missing:
    sys.exit(f"no port {' '.join(sorted(missing))} on {top}")
body = text[start.end():end]

# output ports to wires
for port in ports:
    declared = re.search(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)};", body, re.M)
    wire = "" if declared else rf"\1wire\2{port};"
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)};\n?", wire + ("" if declared else "\n"), body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
kept = [name for name in header if name not in ports]

# cut points, found under either separator of hierarchy
declarations = ""
assignments = ""
for instance, pin, name in cuts:
    spelled = r"[./]".join(re.escape(level) for level in instance.split("/"))
    cell = re.search(rf"^\s*\w+\s+(?:#\s*\((?:(?!;).)*?\)\s*)?\\?{spelled}\s+\(((?:(?!\);).)*)\);", body, re.M | re.S)
    if not cell:
        sys.exit(f"no instance {instance} in {top}")
    connection = re.search(rf"\.{re.escape(pin)}\s*\(([^()]*)\)", cell.group(1))
    if not connection or not connection.group(1).strip():
        sys.exit(f"no connection of {instance}/{pin}")
    net = connection.group(1).strip()
    offset = cell.start(1) + connection.start(1)
    body = body[:offset] + f"{name}_out" + body[offset + len(connection.group(1)):]
    kept += [f"{name}_out", f"{name}_in"]
    declarations += f"  output {name}_out;\n  input {name}_in;\n"
    assignments += f"  assign {net} = {name}_in;\n"

text = (text[:start.start(1)] + "\n    " + ",\n    ".join(kept) + text[start.end(1):start.end()]
        + "\n" + declarations + body + "\n" + assignments.rstrip("\n") + text[end:])
open(target, "w").write(text)
