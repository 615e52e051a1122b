#!/usr/bin/env bash
# Scan flush of every chain: the chain lengths traced in the database must
# equal the shift delays that a gate-level simulation of its netlist shows.
#
#   [SCAN_FLUSH_DIR=build/scan] scripts/scan_flush.sh DATABASE.odb FLOORPLAN.env
#
# A routed database has a clock tree, whose buffers a zero-delay simulation
# passes in delta cycles: a cell deep in the tree then samples a neighbour that
# has already shifted. Its netlist is therefore simulated with the delays of
# its extracted parasitics at the typical corner, so that hold is exercised as
# well. A database before routing has no clock tree and shifts with zero
# delays.
set -euo pipefail
database=${1:?usage: scan_flush.sh DATABASE.odb FLOORPLAN.env}
floorplan_env=${2:?usage: scan_flush.sh DATABASE.odb FLOORPLAN.env}
work=${SCAN_FLUSH_DIR:-build/scan}
mkdir -p "$work"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2

# netlist, and for a routed database its delays
cat > "$work/write_netlist.tcl" <<'TCL'
set work $::env(WORK)
set platform $::env(PLATFORM)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $::env(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Fill, decap, pad fillers, corners and bond pads carry no logic; they leave
# this session's copy, so that neither the netlist nor the delays name them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER PAD_SPACER COVER}} {
    odb::dbInst_destroy $inst
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  # The platform's rules hold one RC corner; the timer takes extracted
  # parasitics only from a SPEF.
  define_process_corner -ext_model_index 0 rc
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/netlist.spef
  read_spef $work/netlist.spef

  # Icarus splits an SDF path at every dot, escaped or not, so the dots of
  # generate-block names (g_lane[0].u_lane) become underscores in the netlist
  # and the delays alike.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first . $name] >= 0} {
      set new_name [string map {. _} $name]
      if {![$inst rename $new_name]} {
        error "cannot rename $name to $new_name"
      }
    }
  }

  # Cells that carry the shift clock or a scan bit: the fan-in of the clock
  # nets, of the scan inputs and lockup latches, and of scan_out. The fan-in
  # of a clock pin itself holds only its own cell, so the clock nets' drivers
  # are traced instead.
  set latches [get_cells -hierarchical -filter "ref_name =~ sg13g2_dllrq*"]
  set clock_pins [concat [get_pins -hierarchical */CLK] \
    [get_pins -of_objects $latches -filter "lib_pin_name == GATE_N"]]
  set clock_drivers [get_pins -of_objects [get_nets -of_objects $clock_pins] -filter "direction == output"]
  set data_pins [concat [get_pins -hierarchical */SCD] [get_pins -of_objects $latches -filter "lib_pin_name == D"]]
  set cells [concat [get_cells -of_objects $clock_pins] \
    [get_fanin -to $clock_drivers -flat -only_cells] [get_fanin -to $data_pins -flat -only_cells] \
    [get_fanin -to [get_ports scan_out*] -flat -only_cells]]
  set list [open $work/shift_cells.txt w]
  puts $list [join [lsort -unique [lmap cell $cells {get_full_name $cell}]] \n]
  close $list

  write_sdf -include_typ -no_timestamp $work/netlist.sdf
}
write_verilog $work/netlist.v
TCL
rm -f "$work/netlist.sdf"
WORK=$work PLATFORM=$platform KIT=$kit DATABASE=$database \
  openroad -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || { tail -20 "$work/write_netlist.log"; exit 1; }

# chain lengths from the structural trace
openroad -python -no_splash -exit scripts/check_floorplan.py "$database" --env "$floorplan_env" --chains 8 \
  --log "$work/chains.log" > /dev/null 2>&1 || true
trace=$(grep "scan chains:" "$work/chains.log" || true)
echo "trace: ${trace:-no chain trace in $work/chains.log}"
lengths=$(sed -n 's/.*8 chains of \[\([0-9, ]*\)\] cells.*/\1/p' "$work/chains.log" | tr -d ' ')
if [ -z "$lengths" ]; then
  echo "SCAN FLUSH FAIL: no chain lengths in $work/chains.log"
  exit 1
fi
plusargs=()
index=0
for length in ${lengths//,/ }; do
  plusargs+=("+length$index=$length")
  index=$((index + 1))
done

if [ -f "$work/netlist.sdf" ]; then
  # The delay file for Icarus Verilog 13 keeps:
  # - the cells that carry the shift clock or a scan bit: while scan_en
  #   selects SCD no other cell's delay changes what a scan cell samples, and
  #   each entry costs a search of the 65,000 instances of the flat netlist
  #   (annotating every cell took 22 minutes);
  # - of their input wires those of 5 ps and more: the cell models' precision
  #   is 10 ps, so shorter ones round to zero;
  # - no COND entries: a condition with '&' is a syntax error that ends the
  #   annotation, and the timer writes each conditional arc unconditionally
  #   too;
  # - no TIMINGCHECK entries, as Icarus has no timing checks, and no entry on
  #   one bit of a vector port (the banks' buses), which it cannot annotate;
  # - no VOLTAGE, PROCESS and TEMPERATURE, written without a typical value.
  python3 - "$work/netlist.sdf" "$work/shift_cells.txt" "$work/netlist_icarus.sdf" <<'PYTHON'
import re
import sys

source, cell_list, target = sys.argv[1:4]
SMALLEST = 0.005


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


with open(cell_list) as names:
    shift_cells = {unescape(name) for name in names.read().split()}


def instance_of(port_path):
    """Instance of an SDF port path: up to its last unescaped slash."""
    found = re.match(r"(.*[^\\])/[^/]+$", port_path)
    return unescape(found.group(1)) if found else ""


cells = wires = 0
with open(source) as sdf, open(target, "w") as out:
    level = 0
    skip_level = None
    cell = None
    for line in sdf:
        text = line.strip()
        before = level
        level += text.count("(") - text.count(")")
        if skip_level is not None:
            if level <= skip_level:
                skip_level = None
            continue
        if text.startswith(("(COND", "(TIMINGCHECK")):
            if level > before:
                skip_level = before
            continue
        if text.startswith(("(VOLTAGE", "(PROCESS", "(TEMPERATURE")):
            continue
        if text.startswith(("(IOPATH", "(INTERCONNECT")):
            ports = text.split("(")[1].split()[1:]
            if any(re.search(r"\[\d+\]$", port) for port in ports):
                continue
        if text.startswith("(INTERCONNECT"):
            delays = [abs(float(value)) for value in re.findall(r"-?\d+\.\d+", text)]
            if max(delays, default=0.0) < SMALLEST or instance_of(ports[1]) not in shift_cells:
                continue
            wires += 1
        if text == "(CELL":
            cell = []
        if cell is None:
            out.write(line)
            continue
        cell.append(line)
        if level == 1:
            # the top cell holds the wires; an empty DELAY is a syntax error
            instance = next(unescape(entry.strip()[10:-1]) for entry in cell if entry.strip().startswith("(INSTANCE"))
            entries = [entry for entry in cell if entry.strip().startswith(("(IOPATH", "(INTERCONNECT"))]
            if entries and (instance == "" or instance in shift_cells):
                out.writelines(cell)
                cells += instance != ""
            cell = None
print(f"delays: typical corner, extracted parasitics; {cells} cells and {wires} wires "
      f"that carry the shift clock or a scan bit")
PYTHON
  # specify blocks carry the cell delays, -ginterconnect the wire delays
  options=(-gspecify -ginterconnect)
  plusargs+=("+sdf=$work/netlist_icarus.sdf")
else
  echo "delays: none (database not routed)"
  # the kit's timing checks are left out: this is a zero-delay shift test
  options=(-gno-specify)
fi

iverilog -g2012 "${options[@]}" -DFUNCTIONAL -o "$work/flush.vvp" -s scan_flush_tb tests/scan_flush_tb.sv "$work/netlist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; exit 1; }
vvp -n "$work/flush.vvp" "${plusargs[@]}" > "$work/flush.log"
annotation=$(grep -c "^SDF" "$work/flush.log" || true)
if [ "$annotation" -gt 0 ]; then
  echo "annotation: $annotation messages in $work/flush.log"
fi
grep -v "^SDF" "$work/flush.log"
case $trace in
  "pass scan chains"*) ;;
  *) echo "SCAN FLUSH FAIL: the chain trace does not pass"; exit 1 ;;
esac
tail -2 "$work/flush.log" | grep -q "^SCAN FLUSH PASS$"
