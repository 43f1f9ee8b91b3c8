#!/bin/sh
# Proves the cell of the working tree equal to the cell of an earlier commit, register for register, with
# Yosys's equivalence passes. With --bad the new cell's lower-limit compare is made inclusive first, and the
# proof must then fail.
set -e
commit=${1:?usage: prove_cell_change.sh COMMIT [--bad]}
work=${WORK_DIR:-build/cell_equivalence}
rm -rf "$work"
mkdir -p "$work"

git show "$commit:rtl/clu_cell.sv" | sed 's/^module clu_cell/module clu_cell_old/' > "$work/old.sv"
sed 's/^module clu_cell/module clu_cell_new/' rtl/clu_cell.sv > "$work/new.sv"
if [ "$2" = "--bad" ]; then
    sed -i 's/assign below_min = offset < offset_min;/assign below_min = offset <= offset_min;/' "$work/new.sv"
    grep -q 'offset <= offset_min' "$work/new.sv" || { echo "prove_cell_change: the bad input was not made"; exit 2; }
fi

# The kit's clock gate cell stays a black box; both cells use it alike.
cat > "$work/gate.sv" <<'GATE'
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
GATE

cat > "$work/prove.ys" <<SCRIPT
read_slang $work/gate.sv rtl/clu_pkg.sv rtl/clu_clock_gate.sv $work/old.sv $work/new.sv --top clu_cell_old --top clu_cell_new
proc
opt_clean
async2sync
equiv_make clu_cell_old clu_cell_new equiv
hierarchy -top equiv
flatten
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT

if yosys -q -l "$work/prove.log" "$work/prove.ys" > /dev/null 2>&1; then
    grep -E 'Found [0-9]+ \$equiv cells|are proven' "$work/prove.log"
    echo "prove_cell_change: equal to the cell of $commit"
else
    grep -E 'Found [0-9]+ (unproven )?\$equiv cells|are proven' "$work/prove.log" || tail -3 "$work/prove.log"
    echo "prove_cell_change: not proven equal to the cell of $commit"
    exit 1
fi
