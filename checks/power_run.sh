#!/usr/bin/env bash
# ====================================================================
# power_run.sh
# Idle against full-load power of a gate netlist
# ====================================================================

set -euo pipefail

netlist=""
layout=""
sdc="constraints/func.sdc"
spef=""
out=""
threads="${THREADS:-3}"
period_ns="1"

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$2"; shift 2 ;;
        --def)     layout="$2"; shift 2 ;;
        --sdc)     sdc="$2"; shift 2 ;;
        --spef)    spef="$2"; shift 2 ;;
        --out)     out="$2"; shift 2 ;;
        --threads) threads="$2"; shift 2 ;;
        --period-ns) period_ns="$2"; shift 2 ;;
        *) echo "power_run: unknown argument $1"; exit 2 ;;
    esac
done

fail() {
    echo "FAIL  idle power: $1"
    exit 1
}

[ -n "$netlist" ] && [ -n "$layout" ] && [ -n "$out" ] || fail "needs --netlist, --def and --out"
[ -n "${VERILATE:-}" ] || fail "VERILATE names no simulator build command"
[ -n "${PNR:-}" ] || fail "PNR names no layout tool"
for input in "$netlist" "$layout" "$sdc" ${spef:+"$spef"}; do
    [ -s "$input" ] || fail "$input is missing"
done

platform="${FLOW_HOME:?}/platforms/asap7"
libs="$platform/lib/NLDM"
rm -rf "$out"
mkdir -p "$out/in"

# --------------------------------------------------------------------
# Inputs, copied so that a layout run in progress cannot change them
# --------------------------------------------------------------------

cp "$netlist" "$out/in/netlist.v"
cp "$layout" "$out/in/layout.def"
cp "$sdc" "$out/in/constraints.sdc"
if [ -n "$spef" ]; then
    cp "$spef" "$out/in/parasitics.spef"
fi
python3 checks/layout_match.py --netlist "$out/in/netlist.v" --def "$out/in/layout.def" \
    || fail "the netlist and the layout are not of one run"

# --------------------------------------------------------------------
# Gate-level testbench
# --------------------------------------------------------------------

python3 checks/cell_models.py --stdcell "$platform/verilog/stdcell" \
    --gate-model tb/models/tf_cells.v -o "$out/models/cells.v"

$VERILATE --cc --exe --build -j "$threads" --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --trace-saif --trace-underscore \
    --top-module shire_tf_tb --prefix Vbench --Mdir "$out/obj" -o bench \
    tb/models/tf_probe.sv "$out/models/cells.v" tb/models/fakeram_256x64.v "$out/in/netlist.v" \
    tb/tf_reference.sv tb/tf_scoreboard.sv tb/tf_l1_model.sv tb/tf_sram_monitor.sv tb/shire_tf_tb.sv \
    "$PWD/checks/power_harness.cpp" > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; fail "the testbench did not build on the netlist"; }

# --------------------------------------------------------------------
# Workload run and its windows
# --------------------------------------------------------------------

# The idle_clocks run is the workload run with the idle clock check,
# which the project's clock gate models let it make on the netlist too.
"$out/obj/bench" +test=idle_clocks +period_ns="$period_ns" > "$out/workload.log" 2>&1 \
    || fail "the idle_clocks run failed on the netlist, see $out/workload.log"
grep -qx 'BENCH PASS' "$out/workload.log" || fail "the idle_clocks run did not pass, see $out/workload.log"
grep -m 1 'clock gates passed no pulse in 2000 idle clocks' "$out/workload.log" \
    || fail "the idle_clocks run printed no idle clock verdict, see $out/workload.log"

figure() {
    sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$out/workload.log"
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
[ -n "$load_start" ] && [ -n "$load_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] \
    || fail "the workload run printed no window figures"
echo "load window  $load_start to $load_end ns"
echo "idle window  $idle_start to $idle_end ns"

# One run for each cut, because every SAIF file starts at time 0
pids=()
for cut in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
    [ -e "$out/cut_$cut.saif" ] && continue
    touch "$out/cut_$cut.saif"
    "$out/obj/bench" +test=workload +period_ns="$period_ns" +saif_file="$out/cut_$cut.saif" \
        +saif_until_ns="$cut" > "$out/cut_$cut.log" 2>&1 &
    pids+=($!)
    if [ ${#pids[@]} -ge "$threads" ]; then
        wait "${pids[0]}" || fail "the activity run to ${cut} ns failed"
        pids=("${pids[@]:1}")
    fi
done
for pid in "${pids[@]}"; do
    wait "$pid" || fail "an activity run failed, see $out/cut_*.log"
done

python3 checks/saif_window.py --start "$out/cut_$load_start.saif" --end "$out/cut_$load_end.saif" \
    -o "$out/load.saif"
python3 checks/saif_window.py --start "$out/cut_$idle_start.saif" --end "$out/cut_$idle_end.saif" \
    -o "$out/idle.saif"
rm -f "$out"/cut_*.saif

# --------------------------------------------------------------------
# Power at TT
# --------------------------------------------------------------------

POWER_THREADS="$threads" \
POWER_LEFS="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
            $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
            $platform/lef/fakeram_256x64.lef" \
POWER_LIBS="$(for vt in LVT RVT SLVT; do
                 echo "$libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
                 echo "$libs/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
                 echo "$libs/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
                 echo "$libs/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
                 echo "$libs/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
             done) $libs/fakeram_256x64.lib" \
POWER_DEF="$out/in/layout.def" \
POWER_SDC="$out/in/constraints.sdc" \
POWER_SPEF="${spef:+$out/in/parasitics.spef}" \
POWER_RC="$platform/setRC.tcl" \
POWER_SCOPE="TOP/shire_tf_tb/dut" \
POWER_WINDOWS="load $out/load.saif idle $out/idle.saif" \
POWER_OUT="$out" \
    $PNR -no_init -exit checks/power.tcl > "$out/power.log" 2>&1 \
    || { tail -n 20 "$out/power.log"; fail "power analysis failed, see $out/power.log"; }

python3 checks/power_ratio.py --load "$out/load.json" --idle "$out/idle.json" --log "$out/power.log" \
    --parasitics "${spef:-estimated from $layout}"
