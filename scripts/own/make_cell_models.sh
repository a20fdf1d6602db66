#!/usr/bin/env bash
# =============================================================================
# make_cell_models.sh: gate-level simulation models from Liberty
# =============================================================================
set -euo pipefail

kit_dir=${1:?usage: make_cell_models.sh KIT_DIR OUT_DIR}
out_dir=${2:?usage: make_cell_models.sh KIT_DIR OUT_DIR}
lib_dir=$kit_dir/lib/NLDM

mkdir -p "$out_dir/lib"
rm -f "$out_dir"/lib/*.lib

# Slow-corner views of every threshold flavour
count=0
for vt in RVT LVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
            [ -f "$file" ] || { echo "make_cell_models: no $group $vt view in $lib_dir" >&2; exit 1; }
            name=$(basename "${file%.gz}")
            case $file in
                *.gz) zcat "$file" > "$out_dir/lib/$name" ;;
                *)    cp "$file" "$out_dir/lib/$name" ;;
            esac
            count=$((count + 1))
        done
    done
done

# Cell functions
# Yosys turns each cell's function, ff and latch groups into a module. The
# clock gates are described by a statetable only and come out empty, so they
# are written by hand below.
{
    for file in "$out_dir"/lib/*.lib; do
        echo "read_liberty -ignore_miss_func $file"
    done
    echo "write_verilog -noattr $out_dir/cells.v"
} > "$out_dir/cells.ys"
yosys -q -s "$out_dir/cells.ys" > "$out_dir/cells.log" 2>&1 || {
    tail -20 "$out_dir/cells.log" >&2
    exit 1
}

# Clock gates
# The enable latch is open while CLK is low, and SE forces it open, so that
# every flop shifts in the shift mode.
gates=$(grep -ho 'cell *( *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]* *)' "$out_dir"/lib/*.lib | tr -d ' ' | sed 's/cell(\(.*\))/\1/' | sort -u)
[ -n "$gates" ] || { echo "make_cell_models: no clock gate in the views" >&2; exit 1; }
for gate in $gates; do
    sed -i "/^module $gate(/,/^endmodule/d" "$out_dir/cells.v"
    cat >> "$out_dir/cells.v" <<GATE
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
GATE
done

# Physical cells
# Taps, fillers and decaps have a LEF view but no function.
physical=0
for name in $(cat "$kit_dir"/lef/asap7sc7p5t_28_*_1x_220121a.lef | tr -d '\r' | sed -n 's/^MACRO *//p' | grep -E '^(TAPCELL|FILLER|DECAP)' | sort -u); do
    if ! grep -q "^module $name\b" "$out_dir/cells.v"; then
        printf 'module %s ();\nendmodule\n' "$name" >> "$out_dir/cells.v"
        physical=$((physical + 1))
    fi
done

echo "make_cell_models: $(grep -c '^module' "$out_dir/cells.v") cells from $count views, $(echo "$gates" | wc -l) clock gates by hand, $physical physical cells"
