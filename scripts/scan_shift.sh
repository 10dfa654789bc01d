#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
input=${1:-$root/build/flow/3_stitch.odb}
chain_report=${2:-$root/build/flow/reports/scan_chains.txt}
work=${3:-$root/build/checks/scan}
bench=$root/tests/scan_shift_tb.v
ram_model=$root/macros/fakeregfile_128x64.v
library_folder=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
time_limit=${SCAN_SHIFT_TIMEOUT:-1200}
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "FAIL scan_shift.run $*"
  exit 1
}

# Check the inputs
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$input" ] || fail "no stitched netlist or database at $input"
[ -f "$chain_report" ] || fail "no scan chain report at $chain_report"
for file in "$bench" "$ram_model"; do
  [ -f "$file" ] || fail "missing input $file"
done
for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/simulation.log"

# Write the netlist of a database
netlist=$input
case "$input" in
  *.odb)
    netlist=$work/sched_stitched.v
    echo "scan_shift: writing the netlist of $input"
    echo "read_db $input; write_verilog $netlist" > "$work/write_netlist.tcl"
    rm -f "$netlist"
    openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "openroad could not write the netlist, log $work/write_netlist.log"
    [ -s "$netlist" ] || fail "openroad wrote no netlist, log $work/write_netlist.log"
    ;;
esac

# Read the chain report and the netlist
# The report must hold one row per chain with the chain, its clock, its
# number of flops and optionally its scan ports, such as "chain 3 clk 812"
# or "chain 3 clk 812 scan_in[3] scan_out[3]".
echo "scan_shift: reading $chain_report and $netlist"
python3 - "$chain_report" "$netlist" "$work" <<'EOF' || fail "the chain report or the netlist does not fit"
import re
import sys

report_path, netlist_path, work = sys.argv[1:4]


def stop(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


# Chain rows
chains = {}
row = re.compile(r"^\s*(?:chain\s+)?(\d+)\s+(clk|ring_clk)\s+(\d+)(?:\s+(\S+)\s+(\S+))?\s*$")
for line in open(report_path):
    match = row.match(line)
    if not match:
        continue
    chain, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
    if chain in chains:
        stop(f"chain {chain} has two rows in the report")
    if match.group(4) and (match.group(4), match.group(5)) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
        stop(f"chain {chain} runs from {match.group(4)} to {match.group(5)}, not between its own scan ports")
    chains[chain] = (clock, length)
if sorted(chains) != list(range(16)):
    stop(f"the report gives chains {sorted(chains)}, not 0 to 15")
for chain, (clock, length) in sorted(chains.items()):
    expected = "ring_clk" if chain == 15 else "clk"
    if clock != expected:
        stop(f"chain {chain} is on {clock}, not on {expected}")
    if length == 0:
        stop(f"chain {chain} is empty")
with open(f"{work}/chains.hex", "w") as table:
    for chain in range(16):
        clock, length = chains[chain]
        table.write("%08x\n" % ((clock == "ring_clk") << 16 | length))

# Scan flops, tied scan inputs and cells that need models of their own
text = open(netlist_path).read()
instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", text, re.M))
scan_flops = 0
gates = set()
physical = set()
renames = []
for match in instance.finditer(text):
    master, name = match.group(1), match.group(2)
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    if master.startswith("SDFH"):
        scan_flops += 1
    if master.startswith("ICG"):
        gates.add(master)
    if re.match(r"(TAPCELL|FILLER|DECAP)", master):
        physical.add(master)
    if name in wires:
        renames.append((match.start(2), match.end(2), name))
tied = len(re.findall(r"\.SI\(scan_tie_low\)", text))
if tied:
    stop(f"the netlist is not stitched, {tied} scan inputs are still tied low")
total = sum(length for clock, length in chains.values())
if total != scan_flops:
    stop(f"the chains hold {total} flops, the netlist has {scan_flops} scan flops")

# Rename instances that share a net's name, which Icarus refuses
for start, end, name in reversed(renames):
    text = text[:start] + name + "_instance" + text[end:]
if renames:
    print(f"scan_shift: {len(renames)} instances that share a net's name renamed, such as {renames[0][2]}")
open(f"{work}/netlist.v", "w").write(text)

# Model the clock gates, which Liberty leaves out, as a latch open while the clock is low
with open(f"{work}/extra_cells.v", "w") as models:
    for master in sorted(gates):
        models.write(f"""module {master} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""")
    for master in sorted(physical):
        models.write(f"module {master} ();\nendmodule\n")
print(f"scan_shift: {scan_flops} scan flops in 16 chains, clock gate models for {' '.join(sorted(gates)) or 'no cell'}")
EOF

# Make the cell models from the kit's Liberty
echo "scan_shift: cell models from Liberty"
read_commands=""
for library in AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz \
               SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib; do
  for flavour in LVT RVT SLVT; do
    file=$library_folder/asap7sc7p5t_$(printf "$library" $flavour)
    [ -f "$file" ] || fail "missing Liberty $file"
    read_commands="$read_commands read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -p "$read_commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "yosys could not read the Liberty files, log $work/cells.log"

# Compile and shift
echo "scan_shift: compiling with Icarus"
iverilog -g2005 -s scan_shift_tb -o "$work/scan_shift.vvp" "$bench" "$work/netlist.v" \
    "$work/cells.v" "$work/extra_cells.v" "$ram_model" > "$work/compile.log" 2>&1 \
  || { tail -n 20 "$work/compile.log"; fail "Icarus could not compile the netlist, log $work/compile.log"; }

echo "scan_shift: shifting every chain, log $work/simulation.log"
timeout "$time_limit" vvp -n "$work/scan_shift.vvp" +chains="$work/chains.hex" > "$work/simulation.log" 2>&1
status=$?
grep "^scan_shift_tb:" "$work/simulation.log"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation exited with $status"
grep -q "^scan_shift_tb: done" "$work/simulation.log" || fail "simulation ended before its report"

# Read one result line per chain
failed=0
for chain in $(seq 0 15); do
  count=$(grep -c "^RESULT \(PASS\|FAIL\) chain $chain:" "$work/simulation.log")
  [ "$count" -eq 1 ] || fail "expected one result line for chain $chain, found $count"
  line=$(grep "^RESULT \(PASS\|FAIL\) chain $chain:" "$work/simulation.log")
  verdict=$(echo "$line" | cut -d" " -f2)
  echo "$verdict scan_shift.chain_$chain ${line#*: }"
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done

if [ $failed -gt 0 ]; then
  echo "scan_shift: $failed chains failed"
  exit 1
fi
echo "scan_shift: every chain passed"
