#!/bin/sh
# usage: tools/prove_equal.sh FOLDER NETLIST STAGES scan|plain RTL..
# Proves NETLIST equal to the RTL of kv_engine. A scan netlist is compared with scan_en
# held low and without its scan outputs, which the RTL ties low.
set -e
mkdir -p "$1"
folder=$(readlink -f "$1")
netlist=$2
stages=$3
kind=$4
shift 4
libs=$PLATFORM_DIR/lib/NLDM

rm -rf "$folder"
mkdir -p "$folder/in"
if [ "$kind" = scan ]; then
  remove="--remove-port scan_out"
  # the netlist's copy loses the port, and its buffers drive nothing
  sed -e '/^ *output \[[0-9]*:0\] scan_out;$/d' -e '/^ *scan_out,$/d' -e 's/\.Y(scan_out\[[0-9]*\])/.Y()/' \
      "$netlist" > "$folder/in/net.v"
else
  remove=""
  cp "$netlist" "$folder/in/net.v"
fi
gatesyn ref --top kv_engine --lib "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" --lib "$libs/fakeram_256x64.lib" \
  $remove --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1
cp -r "$stages" "$folder/in/stages"

cells=$(ls $libs/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $libs/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz $libs/fakeram_256x64.lib \
  | grep -v SEQ_SLVT | sed "s/.*/'&'/" | paste -sd, -)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'kv_engine'"
  echo "verilog_design2_top: 'kv_engine'"
  echo "liberty_files: [$cells]"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  if [ "$kind" = scan ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $PNR_THREADS"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
} > "$folder/job.yaml"
cd "$folder"
eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
tail -1 eqcheck.log
