#!/bin/bash
set -u

# INPUTS
# The patched copy from make eco-src, and an optional folder of sed scripts, each named after
# the RTL file of that copy that it changes. NETLIST=file judges a synthesised netlist instead.
source=${ECO_SRC:-build/eco/src}
patches=${1:-}
netlist=${NETLIST:-}
name=clean
[ -n "$netlist" ] && name=netlist
[ -n "$patches" ] && name=$(basename "$patches")
work=build/checks/hresetn_fanout/$name

if ! command -v yosys > /dev/null; then
    echo "hresetn_fanout: FAIL, yosys is not on PATH"
    exit 2
fi
rm -rf "$work"
mkdir -p "$work/rtl"

# MACROS AND KIT CELLS
# Only their pin directions matter: the walk stops at every one of them.
cat > "$work/cells.v" << 'EOF'
(* blackbox *) module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram7_128x64 (input clk, input ce_in, input we_in, input [6:0] addr_in,
  input [63:0] wd_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeregfile_32x46 (input rclk, input wclk, input ren_in, input [4:0] raddr_in,
  output [45:0] rdata_out, input wen_in, input [4:0] waddr_in, input [45:0] wdata_in,
  input [45:0] wmask_in); endmodule
EOF

if [ -n "$netlist" ]; then
    # SYNTHESISED NETLIST
    if [ ! -f "$netlist" ]; then
        echo "hresetn_fanout: FAIL, $netlist does not exist"
        exit 2
    fi
    platform=${PLATFORM_DIR:-$(ls -d "${FLOW_HOME:-/nonexistent}"/platforms/asap7 2>/dev/null)}
    libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_TT_*.lib* 2>/dev/null | grep -v SRAM)
    if [ -z "$libraries" ]; then
        echo "hresetn_fanout: FAIL, no ASAP7 Liberty found under PLATFORM_DIR or \$FLOW_HOME/platforms/asap7"
        exit 2
    fi
    read_cells="read_verilog -lib $work/cells.v;"
    for library in $libraries; do
        read_cells="$read_cells read_liberty -lib -ignore_redef $library;"
    done
    script="$read_cells read_verilog $netlist; hierarchy -top dmap; setattr -mod -unset keep_hierarchy *; flatten; opt_clean; write_json $work/dmap.json"
else
    # PATCHED RTL
    if [ ! -f "$source/applied" ]; then
        echo "hresetn_fanout: FAIL, $source holds no patched copy (make eco-src)"
        exit 2
    fi
    rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))') || exit 2
    copies=""
    for file in $rtl_files; do
        copy=$work/rtl/$(basename "$file")
        cp "$source/rtl/$(basename "$file")" "$copy" || exit 2
        copies="$copies $copy"
    done
    if [ -n "$patches" ]; then
        for patch in "$patches"/*.sed; do
            copy=$work/rtl/$(basename "$patch" .sed).sv
            if [ ! -f "$copy" ]; then
                echo "hresetn_fanout: FAIL, $patch names no RTL file"
                exit 2
            fi
            cp "$copy" "$copy.before"
            sed -i -f "$patch" "$copy" || exit 2
            if cmp -s "$copy" "$copy.before"; then
                echo "hresetn_fanout: FAIL, $patch changed nothing"
                exit 2
            fi
            echo "hresetn_fanout: $(basename "$copy") patched by $patch"
            diff "$copy.before" "$copy" | sed 's/^/    /'
        done
    fi
    # techmap takes every word-level cell to single-bit gates, so the cone follows bits.
    script="read_verilog -lib $work/cells.v; read_slang --top dmap $copies; proc; opt_clean; techmap; opt_clean; write_json $work/dmap.json"
fi

# ELABORATION
if ! yosys -q -l "$work/yosys.log" -p "$script" > /dev/null 2>&1; then
    grep -m 10 -i "error" "$work/yosys.log"
    echo "hresetn_fanout: FAIL, yosys could not read the design (see $work/yosys.log)"
    exit 2
fi

# CONE
python3 scripts/hresetn_fanout.py "$work/dmap.json"
