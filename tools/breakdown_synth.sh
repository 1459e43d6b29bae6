#!/usr/bin/env bash
# Synthesis with the hierarchy kept, for the cell breakdown by unit
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 CONFIG OUT_DIR [THREADS]" >&2
    exit 2
fi
config=$1
out=$(realpath -m "$2")
threads=${3:-4}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Settings as the Makefile gives them to synthesis
case $config in
    helenium_dpd) defines="" ; file_list=rtl/files.f ;;
    helenium_dpd_taps3) defines="HELENIUM_DPD_TAPS=3 HELENIUM_DPD_REVISION=2" ; file_list=rtl/files.f ;;
    helenium_dpd_taps3_rev3) defines="HELENIUM_DPD_TAPS=3 HELENIUM_DPD_REVISION=3" ; file_list=rtl/rev3/files.f ;;
    *) echo "unknown configuration $config" >&2 ; exit 2 ;;
esac

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
macros="RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist"

export DESIGN_TOP=helenium_dpd
export THREADS=$threads
export RTL_DEFINES=$defines
export RTL_FILE_LIST=$file_list
export STDCELL_LIB=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIBS=$(for macro in $macros; do printf '%s ' "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"; done)
export TECH_LEF=$platform/lef/sg13g2_tech.lef
export STDCELL_LEF=$platform/lef/sg13g2_stdcell.lef
export SRAM_LEFS=$(for macro in $macros; do printf '%s ' "$kit/sg13g2_sram/lef/$macro.lef"; done)
export SYNTH_SDC=constraints/helenium_dpd.func.sdc
export SIGNOFF_SDC_DIR=/opt/signoff
export DONT_USE_CELLS="sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp"

# Two runs: every module kept for the cell counts, and each module built
# alone for its list of operators
for mode in all ports; do
    export BREAKDOWN_HIERARCHY=$mode
    export BREAKDOWN_DIR=$out/$mode
    mkdir -p "$BREAKDOWN_DIR"
    gatesyn --run-record "$BREAKDOWN_DIR/run.json" tools/breakdown_synth.tcl > "$BREAKDOWN_DIR/synth.log" 2>&1 \
        || { tail -30 "$BREAKDOWN_DIR/synth.log"; exit 1; }
    grep -E '^(ERROR|Note: \[FLOW-040\])' "$BREAKDOWN_DIR/synth.log" || true
done
