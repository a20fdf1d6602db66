#!/usr/bin/env bash
# =============================================================================
# make_cell_models.sh: gate-level simulation models from Liberty
# =============================================================================
set -euo pipefail

kit_dir=${1:?usage: make_cell_models.sh KIT_DIR OUT_DIR}
out_dir=${2:?usage: make_cell_models.sh KIT_DIR OUT_DIR}
lib_dir=$kit_dir/lib/NLDM
models=$out_dir/cells.v

mkdir -p "$out_dir"

# Slow-corner views of every threshold flavour
libs=()
for vt in RVT LVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        found=0
        for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
            [ -f "$file" ] || continue
            libs+=(--lib "$file")
            found=1
        done
        [ $found = 1 ] || { echo "make_cell_models: no $group $vt view in $lib_dir" >&2; exit 1; }
    done
done

# Cell functions
gatesyn models "${libs[@]}" -o "$models" > "$out_dir/cells.log" 2>&1 || {
    tail -20 "$out_dir/cells.log" >&2
    exit 1
}

# Clock gates
# gatesyn writes no model for a cell described by a statetable, which the
# clock gates are. The enable latch is open while CLK is low, and SE forces it
# open, so that every flop shifts in the shift mode.
cells=$(for ((i = 1; i < ${#libs[@]}; i += 2)); do
            case ${libs[i]} in
                *.gz) zcat "${libs[i]}" ;;
                *)    cat "${libs[i]}" ;;
            esac
        done | grep -o 'cell *( *"\{0,1\}[A-Za-z0-9_]*' | sed 's/cell *( *"\{0,1\}//' | sort -u)
gates=$(grep '^ICG' <<< "$cells" || true)
[ -n "$gates" ] || { echo "make_cell_models: no clock gate in the views" >&2; exit 1; }
for gate in $gates; do
    sed -i "/^module $gate(/,/^endmodule/d" "$models"
    cat >> "$models" <<GATE
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
GATE
done

# Every other cell of the views must have its model.
missing=$(for cell in $cells; do grep -q "^module $cell\b" "$models" || echo "$cell"; done)
if [ -n "$missing" ]; then
    echo "make_cell_models: no model for $(echo $missing)" >&2
    exit 1
fi

# Physical cells
# Taps, fillers and decaps have a LEF view but no function.
physical=0
for name in $(cat "$kit_dir"/lef/asap7sc7p5t_28_*_1x_220121a.lef | tr -d '\r' | sed -n 's/^MACRO *//p' | grep -E '^(TAPCELL|FILLER|DECAP)' | sort -u); do
    if ! grep -q "^module $name\b" "$models"; then
        printf 'module %s ();\nendmodule\n' "$name" >> "$models"
        physical=$((physical + 1))
    fi
done

echo "make_cell_models: $(grep -c '^module' "$models") cells from $((${#libs[@]} / 2)) views, $(echo "$gates" | wc -l) clock gates by hand, $physical physical cells"
