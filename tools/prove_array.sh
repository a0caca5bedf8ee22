#!/bin/sh
# usage: tools/prove_array.sh FOLDER NETLIST STAGES scan|plain RTL..
# Proves NETLIST equal to the RTL of kv_array, with the eight engines as black boxes compared at their
# pins. A scan netlist is compared with scan_en held low and without its scan outputs, which the RTL ties low.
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
  # the netlist's copy loses the port, and its gates drive nothing
  sed -e '/^ *output \[[0-9]*:0\] scan_out;$/d' -e '/^ *scan_out,$/d' -e 's/\.Y(scan_out\[[0-9]*\])/.Y()/' \
      "$netlist" > "$folder/in/net.v"
else
  remove=""
  cp "$netlist" "$folder/in/net.v"
fi
gatesyn ref --top kv_array --blackbox kv_engine --lib "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
  --threads "$PNR_THREADS" $remove --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1 \
  || { tail -5 "$folder/ref.log"; exit 1; }

# the stages name the engine without defining it, and the ladder is left out unless they do
cp -r "$stages" "$folder/in/stages"
for stage in "$folder"/in/stages/*.v; do
  cat "$folder/in/ref.v.boxes" >> "$stage"
done

cells=$(ls $libs/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $libs/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz \
  | grep -v SEQ_SLVT | sed "s/.*/'&'/" | paste -sd, -)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'kv_array'"
  echo "verilog_design2_top: 'kv_array'"
  echo "liberty_files: [$cells]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  if [ "$kind" = scan ]; then
    # The engines head their chains, so their scan_in pins take the port bits as in the RTL, and the
    # comparison at the box pins fails if a chain ever comes first. The flops' scan enable comes from the
    # clock unit, and test_mode low for two ticks puts that unit in its hold state, where it stays while
    # scan_en is low.
    echo "constants: {scan_en: 0}"
    echo "reset: {test_mode: 0}"
    echo "reset_cycles: 2"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $PNR_THREADS"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
} > "$folder/job.yaml"
cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -5 eqcheck.log
  exit $status
fi
tail -1 eqcheck.log
