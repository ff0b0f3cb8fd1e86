#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
    echo "usage: build_model.sh READOUT_V OUT_DIR [--ports-only]"
    exit 2
fi
readout=$1
out=$2
defines=
if [ "${3:-}" = --ports-only ]; then
    defines=-DPORTS_ONLY
fi
here=tests/readout_equivalence
mkdir -p "$out"

# The RTL's own checks become assumptions on the free inputs, and each clock
# gate becomes an enable of the flops behind it. The readout's check that no
# capture meets a full pin register thereby restricts read_capture. The
# latency buffer captures two cycles after a request, which in_flight and
# space keep apart from a full pin register, but nothing here proves that.
yosys -q -l "$out/yosys.log" -p "
    read_slang --top readout_miter $defines $here/sg13g2_slgcp_1.v rtl/clock_gate.v \
        $here/vattern_framer_frozen.v $here/vattern_readout_frozen.v \
        rtl/vattern_framer.v $readout $here/readout_miter.sv
    proc
    chformal -assert2assume a:src=*vattern_readout*
    opt_expr -mux_undef
    opt_clean
    write_rtlil $out/gated.il
"
python3 $here/ungate.py "$out/gated.il" "$out/miter.il" 40
