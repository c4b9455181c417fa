#!/bin/bash
# Usage: tests/scan_shift.sh LEVEL NETLIST [PARTITION NETLIST]
#   e.g. tests/scan_shift.sh arad_cq build/arad_cq/6_final.v build/cq_partition/6_final.v
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 LEVEL NETLIST [PARTITION NETLIST]"
  exit 1
fi
level="$1"
shift
netlists=()
for netlist in "$@"; do
  [ -f "$netlist" ] || { echo "scan shift: no netlist $netlist"; exit 1; }
  netlists+=("$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")")
done
root=$(cd "$(dirname "$0")/.." && pwd)
build=${SCAN_SHIFT_BUILD:-$root/build/flat/scan-shift}/$level
seed=${SCAN_SHIFT_SEED:-1}
stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sdc="$root/constraints/$level.shift.sdc"
cd "$root"
rm -rf "$build/models" "$build/include"
mkdir -p "$build/models" "$build/include"
started=$SECONDS

# Chains traced in the netlist, from each scan_out back through flops, buffers and inverters to a
# scan_in. The trace writes the chain table and the bench's instance of the level, whose clocks
# shift together and whose inputs are held at the shift mode's case values or at 0. A fault of the
# trace fails the run only at the end, so that the simulation shows what it does to the shift.
python3 - "$level" "$sdc" "$build/include" "${netlists[@]}" > "$build/trace.log" 2>&1 <<'PYTHON'
import re
import sys

level, sdc, include = sys.argv[1:4]
files = sys.argv[4:]
token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s]")


# Structural Verilog as written by the router: ports, wires, assigns and instances by pin name
def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    module = None
    for statement in text.split(";"):
        words = token.findall(statement)
        while words and words[0] == "endmodule":
            module = None
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            module = {"ports": [], "widths": {}, "directions": {}, "assigns": [], "instances": []}
            modules[words[1]] = module
        elif words[0] in ("input", "output", "inout", "wire"):
            msb, lsb, names = None, None, words[1:]
            if names[0] == "[":
                msb, lsb, names = int(names[1]), int(names[3]), names[5:]
            for name in names:
                if name == ",":
                    continue
                if msb is not None:
                    module["widths"][name] = (msb, lsb)
                if words[0] != "wire":
                    module["ports"].append(name)
                    module["directions"][name] = words[0]
        elif words[0] == "assign":
            split = words.index("=")
            module["assigns"].append((words[1:split], words[split + 1:]))
        elif len(words) > 2 and words[2] == "(":
            pins = {}
            index = 3
            while index < len(words) and words[index] == ".":
                pin = words[index + 1]
                depth, end = 0, index + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = words[index + 3:end]
                index = end + 2 if end + 1 < len(words) and words[end + 1] == "," else end + 1
            module["instances"].append((words[0], words[1], pins))
    return modules


# The bits of an expression, most significant first, as names local to the module
def bits(words, module):
    if not words:
        return []
    if words[0] == "{":
        result, part, depth = [], [], 0
        for word in words[1:-1]:
            if word == "," and depth == 0:
                result += bits(part, module)
                part = []
                continue
            depth += (word == "{") - (word == "}")
            part.append(word)
        return result + bits(part, module)
    if re.match(r"\d+'", words[0]):
        base, digits = words[0].split("'")[1][0].lower(), words[0].split("'")[1][1:].replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(int(words[0].split("'")[0])))]
    name = words[0]
    if len(words) >= 4 and words[1] == "[":
        return ["%s[%s]" % (name, words[2])]
    if name in module["widths"]:
        msb, lsb = module["widths"][name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
    return [name]


def port_bits(module, port):
    return bits([port], module)


modules = {}
for path in files:
    modules.update(parse(open(path).read()))
if level not in modules:
    sys.exit("scan shift: %s is in none of the netlists" % level)

# Flat view: every net by its full name, joined where ports and assigns join them
parent = {}


def find(net):
    root = net
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(net, net) != root:
        parent[net], net = root, parent[net]
    return root


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[first] = second


cells = {}


def elaborate(name, prefix, binding):
    module = modules[name]

    def full(net):
        if net.startswith("1'b"):
            return net
        return binding.get(net, prefix + net)

    for left, right in module["assigns"]:
        for target, source in zip(bits(left, module), bits(right, module)):
            join(full(target), full(source))
    for kind, instance, pins in module["instances"]:
        path = prefix + instance.lstrip("\\")
        if kind in modules:
            child = modules[kind]
            inner = {}
            for pin, words in pins.items():
                for local, outer in zip(port_bits(child, pin), bits(words, module)):
                    inner[local] = full(outer)
            elaborate(kind, path + "/", inner)
        else:
            cells[path] = (kind, {pin: [full(net) for net in bits(words, module)] for pin, words in pins.items()})


elaborate(level, "", {})
top = modules[level]

# Drivers of the flat nets: cell outputs, and the level's inputs
outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
driver = {}
for path, (kind, pins) in cells.items():
    for pin, nets in pins.items():
        if pin in outputs:
            for net in nets:
                driver[find(net)] = (path, pin)
inputs = {}
for port in top["ports"]:
    if top["directions"][port] == "input":
        for bit in port_bits(top, port):
            inputs[find(bit)] = bit

faults = []
flops = sorted(path for path, (kind, pins) in cells.items() if kind.startswith("SDFH"))
plain = sorted(path for path, (kind, pins) in cells.items() if re.match(r"(DFF|DHL|DLL|SDFL|ASYNC)", kind))
for path in plain[:10]:
    faults.append("%s (%s) is no scan flop" % (path, cells[path][0]))
if "scan_in" not in top["ports"] or "scan_out" not in top["ports"]:
    sys.exit("scan shift: %s has no scan_in and scan_out ports" % level)
chain_count = len(port_bits(top, "scan_out"))
owner = {}
lengths, inverted = [], []
for chain in range(chain_count):
    net = find("scan_out[%d]" % chain)
    order, inverters, seen = [], 0, set()
    while True:
        if net in inputs:
            if inputs[net] != "scan_in[%d]" % chain:
                faults.append("chain %d starts at %s" % (chain, inputs[net]))
            break
        if net in seen or net not in driver:
            faults.append("chain %d breaks at net %s, %d flops from its scan_out" %
                          (chain, net, len(order)))
            break
        seen.add(net)
        path, pin = driver[net]
        kind, pins = cells[path]
        if kind.startswith("SDFH") and pin == "QN":
            if path in owner:
                faults.append("%s is on chains %d and %d" % (path, owner[path], chain))
            owner[path] = chain
            order.append(path)
            net = find(pins["SI"][0])
        elif re.match(r"(BUF|HB|INV|CKINV)", kind):
            inverters += kind.startswith(("INV", "CKINV"))
            net = find(pins["A"][0])
        else:
            faults.append("chain %d meets %s (%s) at net %s" % (chain, path, kind, net))
            break
    lengths.append(len(order))
    inverted.append((len(order) + inverters) % 2)
    print("scan: chain %d has %d flops and %d inverters, %s, first %s, last %s" % (
        chain, len(order), inverters, "inverting" if inverted[-1] else "true",
        order[-1] if order else "-", order[0] if order else "-"))
missing = [path for path in flops if path not in owner]
for path in missing[:10]:
    faults.append("%s is on no chain" % path)
print("scan: %d chains with %d of the %d scan flops, %d flops on no chain" % (
    chain_count, sum(lengths), len(flops), len(missing)))
for fault in faults:
    print("FAULT: " + fault)

# Shift-mode values from the SDC: its clocks run, case values hold, every other input is 0
clocks, cases = set(), {}
for line in open(sdc):
    match = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", line)
    if match:
        clocks.add(match.group(1))
    match = re.match(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", line)
    if match:
        cases[match.group(2)] = match.group(1)
if not clocks:
    sys.exit("scan shift: no clock in %s" % sdc)
connections = []
for port in top["ports"]:
    if port == "scan_in":
        value = "scan_in"
    elif port == "scan_out":
        value = "scan_out"
    elif top["directions"][port] != "input":
        value = ""
    elif port in clocks:
        value = "clock"
    elif port in cases:
        value = "'1" if cases[port] == "1" else "'0"
    else:
        value = "'0"
    connections.append("    .%s(%s)" % (port, value))
with open(include + "/scan_dut.svh", "w") as file:
    file.write("  %s dut (\n%s\n  );\n" % (level, ",\n".join(connections)))
with open(include + "/scan_chains.svh", "w") as file:
    file.write("  localparam int CHAINS = %d;\n" % chain_count)
    file.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(length) for length in lengths))
    file.write("  localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(bit) for bit in inverted))
    file.write("  localparam int LONGEST = %d;\n" % max(lengths))
with open(include + "/cells.txt", "w") as file:
    file.write("\n".join(sorted({kind for kind, pins in cells.values()})) + "\n")
sys.exit(1 if faults else 0)
PYTHON
trace=$?
grep -E "^(scan|FAULT)" "$build/trace.log" | head -n 40
if [ ! -s "$build/include/scan_chains.svh" ]; then
  tail -n 3 "$build/trace.log"
  echo "scan shift: $level FAIL, the netlist cannot be traced; see $build/trace.log"
  exit 1
fi

# Cell models: the kit's combinational ones for each threshold voltage, and flops and clock gates of
# the project's own, since the kit's sequential models are written in UDP tables that Verilator does not take
for flavor in L R SL; do
  for group in AO INVBUF OA SIMPLE; do
    # shellcheck disable=SC2086
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
      $stdcells/asap7sc7p5t_${group}_RVT_TT_*.v > "$build/models/${group}_$flavor.v"
  done
done
unmodelled=0
while read -r cell; do
  case "$cell" in
    SDFH*_ASAP7_75t_*)
      cat > "$build/models/$cell.sv" <<MODEL
module $cell (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
MODEL
      ;;
    ICG*_ASAP7_75t_*)
      sed "s/\bICGx1_ASAP7_75t_R\b/$cell/" tb/models/ICGx1_ASAP7_75t_R.sv > "$build/models/$cell.sv"
      ;;
    *_ASAP7_75t_*)
      grep -q -w "module ${cell}" "$build"/models/*.v || { echo "scan shift: no model of $cell"; unmodelled=1; }
      ;;
  esac
done < "$build/include/cells.txt"
[ $unmodelled -eq 0 ] || { echo "scan shift: $level FAIL, cells without a model"; exit 1; }

# The netlist with the SRAM models, built as the bench is
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --top-module scan_shift_tb --Mdir "$build/obj" -o scan_shift -j 4 -I"$build/include" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
  tb/models/fakeram*.sv "$build"/models/*.v "$build"/models/*.sv "${netlists[@]}" tests/scan_shift_tb.sv \
  > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "scan shift: $level FAIL, the netlist does not build; see $build/build.log"
  exit 1
}
built=$((SECONDS - started))

# One shift run from a random start state, its log held to a few hundred lines
timeout 60 "$build/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 | head -n 400 > "$build/run.log"
code=${PIPESTATUS[0]}
grep -E "^(chain|SCAN SHIFT)|%Error|%Fatal" "$build/run.log" | head -n 40
if [ "$code" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$build/run.log"; then
  echo "scan shift: $level FAIL, the shift run exits $code without a pass; see $build/run.log"
  exit 1
fi
if [ $trace -ne 0 ]; then
  echo "scan shift: $level FAIL, the chains shift but do not cover the netlist as traced; see $build/trace.log"
  exit 1
fi
echo "scan shift: $level passes, built in ${built} s, run in $((SECONDS - started - built)) s"
