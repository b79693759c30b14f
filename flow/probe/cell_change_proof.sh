#!/bin/bash
set -u

mode=${1:-}
build=${2:-build/cell-proof}
reference=${CELL_PROOF_REF:-0809b0b}
limit=${CELL_PROOF_TIMEOUT:-240}
edit="python3 flow/probe/cell_change_edit.py"

case $mode in
    proof|plant) ;;
    *) echo "usage: flow/probe/cell_change_proof.sh proof|plant FOLDER, from the repository root"; exit 2 ;;
esac

rm -rf "$build/$mode"
mkdir -p "$build/$mode"

# REFERENCE AND SHARED FILES
reference_rtl=$build/$mode/reference
mkdir -p "$reference_rtl"
for file in rtl/cell/desc_fifo.v rtl/cell/merge.v rtl/cell/reassembly.v rtl/cell/cell_core.v \
            rtl/cellbuf/cell_allocator.v; do
    git show "$reference:$file" > "$reference_rtl/$(basename "$file")" || {
        echo "cell_change_proof: $file not found at $reference"; exit 1; }
done

# ebr_2048x18 follows cell_allocator in its file at both commits. It is read once, as a black box,
# and only if its text is the same at both.
awk 'seen; /^endmodule/ { seen = 1 }' rtl/cellbuf/cell_allocator.v > "$build/$mode/ebr_2048x18.v"
awk 'seen; /^endmodule/ { seen = 1 }' "$reference_rtl/cell_allocator.v" > "$build/$mode/ebr_reference.v"
if ! grep -q '^module ebr_2048x18 (' "$build/$mode/ebr_2048x18.v" ||
   ! cmp -s "$build/$mode/ebr_2048x18.v" "$build/$mode/ebr_reference.v"; then
    echo "cell_change_proof: ebr_2048x18 is missing or differs between $reference and the tree"
    exit 1
fi

library_except() {
    ls rtl/*/*.v | grep -v -e "/$1.v$" -e '/cell_allocator.v$' | tr '\n' ' '
    echo "$build/$mode/ebr_2048x18.v"
}

# RUNNERS
# Each proof writes its files and yosys script into its own folder and leaves yosys' exit code in
# rc, 124 after a time-out.
run_yosys() {
    timeout "$limit" yosys -q -l "$1/yosys.log" -s "$1/run.ys" > "$1/stdout" 2>&1
    echo $? > "$1/rc"
}

# $1 folder, $2 module, $3 gold file, $4 gate file
equiv_script() {
    cat > "$1/run.ys" << EOF
read_verilog -D SYNTHESIS -lib $(library_except "$2")
read_verilog -lib -specify +/ecp5/cells_bb.v
read_verilog -D SYNTHESIS $3
rename $2 gold
read_verilog -D SYNTHESIS $4
rename $2 gate
proc; memory -nomap; opt_clean; async2sync; equiv_make gold gate equiv; hierarchy -top equiv
equiv_simple -seq 5; equiv_status -assert
EOF
}

# One line for the result of $1, "proved ..." or "failed ..."
judge() {
    local folder=$1 log=$1/yosys.log rc
    rc=$(cat "$folder/rc" 2> /dev/null || echo missing)
    if [ "$rc" = 124 ]; then
        echo "failed, time-out after $limit s"
        return
    fi
    if grep -q 'Found [0-9]* \$equiv cells' "$log" 2> /dev/null; then
        local found proven
        found=$(sed -n 's/^Found \([0-9]*\) \$equiv cells.*/\1/p' "$log" | tail -1)
        proven=$(sed -n 's/.*Of those cells \([0-9]*\) are proven.*/\1/p' "$log" | tail -1)
        if [ "$rc" = 0 ] && [ "$found" -gt 0 ] && [ "$found" = "$proven" ]; then
            echo "proved, $proven of $found equivalence cells"
        else
            echo "failed, $proven of $found equivalence cells proven, unproven: $(grep -o 'Unproven .*' "$log" |
                awk '{ print $4 }' | sed 's/_gold$//; s/^\\//' | sort | uniq -c |
                awk '{ printf "%s%s (%s)", sep, $2, $1; sep = ", " }')"
        fi
    elif grep -q 'Induction step proven: SUCCESS!' "$log" 2> /dev/null && [ "$rc" = 0 ]; then
        echo "proved, induction closes at length $(grep -o 'Trying induction with length [0-9]*' "$log" | tail -1 | awk '{ print $NF }')"
    elif grep -q 'model found for base case: FAIL' "$log" 2> /dev/null; then
        echo "failed, base case fails at step $(grep -o '\[base case [0-9]*\]' "$log" | tail -1 | tr -dc '0-9')"
    elif grep -q 'Reached maximum number of time steps -> proof failed' "$log" 2> /dev/null; then
        echo "failed, undecided: induction does not close in $(grep -o 'maxsteps [0-9]*' "$folder/run.ys" | awk '{ print $2 }') steps"
    else
        echo "failed, yosys exit $rc: $(grep -m1 -h 'ERROR' "$log" "$folder/stdout" 2> /dev/null || echo 'no result in the log')"
    fi
}

# PROOFS
# Each takes its folder and, in plant mode, puts its planted fault into its copy of the RTL.

# head_fill equals its expression in every cycle after a reset
fifo_fill() {
    local folder=$1 plant=()
    [ "$mode" = plant ] && plant=(--replace 'head_fill <= next_valid_after | read_stage1 | ~any_next;'
                                            'head_fill <= next_valid_after | ~any_next;')
    $edit rtl/cell/desc_fifo.v "$folder/desc_fifo.v" "${plant[@]}" \
        --insert flow/probe/cell_change_fifo_props.vh || return
    cat > "$folder/run.ys" << EOF2
read_verilog -formal -D FORMAL $folder/desc_fifo.v
chparam -set WIDTH 1 -set DEPTH_LOG2 9 desc_fifo
prep -top desc_fifo
chformal -lower
memory_map
opt -fast
sat -verify -tempinduct -prove-asserts -set-assumes -set-init-undef -set-def-inputs -maxsteps 24
EOF2
    run_yosys "$folder"
}

# The FIFO with head_fill a wire of that expression against the reference
fifo_equiv() {
    local folder=$1 fill='next_valid | read_stage2 | (count == 0)'
    [ "$mode" = plant ] && fill='next_valid | (count == 0)'
    $edit rtl/cell/desc_fifo.v "$folder/gate.v" \
        --replace 'reg  head_fill;' "wire head_fill = $fill;" \
        --delete "head_fill <= 1'b1;" \
        --delete 'head_fill <= next_valid_after | read_stage1 | ~any_next;' || return
    equiv_script "$folder" desc_fifo "$reference_rtl/desc_fifo.v" "$folder/gate.v"
    run_yosys "$folder"
}

# The merge with pop_next an internal wire against the reference
merge_equiv() {
    local folder=$1 clear='(rst | flush)'
    [ "$mode" = plant ] && clear='rst'
    $edit rtl/cell/merge.v "$folder/gate.v" \
        --delete 'output wire [7:0]       pop_next,' \
        --replace "assign pop_next = (rst | flush) ? 8'd0 : releasing;" \
                  "wire [7:0] pop_next = $clear ? 8'd0 : releasing;" \
        --expect-word pop_next 3 || return
    equiv_script "$folder" merge "$reference_rtl/merge.v" "$folder/gate.v"
    run_yosys "$folder"
}

# Both reassembly files with walk_cell zero while walk_req is low
reassembly_equiv() {
    local folder=$1 choice='walk_waiting ? walk_next'
    [ "$mode" = plant ] && choice="1'b0 ? walk_next"
    $edit "$reference_rtl/reassembly.v" "$folder/gold.v" \
        --replace "assign walk_cell = start ? new_first : answer_good ? walk_next : chain[chain_write - 2'd1];" \
                  "assign walk_cell = walk_req ? (start ? new_first : answer_good ? walk_next : chain[chain_write - 2'd1]) : 11'd0;" || return
    $edit rtl/cell/reassembly.v "$folder/gate.v" --expect-text 'parameter RD_LATENCY = 6' \
        --replace "assign walk_cell = walk_waiting ? walk_next : busy ? chain[chain_write - 2'd1] : new_first;" \
                  "assign walk_cell = walk_req ? ($choice : busy ? chain[chain_write - 2'd1] : new_first) : 11'd0;" || return
    equiv_script "$folder" reassembly "$folder/gold.v" "$folder/gate.v"
    run_yosys "$folder"
}

# The allocator reads walk_cell only while walk_req is high, at both commits. $2 is the file.
walk_mask() {
    local folder=$1 source=$2 select
    select=$(grep -o 'link_read_cell = [^?]*? walk_cell' "$source") || {
        echo "cell_change_proof: no walk_cell select in $source" >&2; return 1; }
    cp "$source" "$folder/source.v"
    if [ "$mode" = plant ]; then
        $edit "$source" "$folder/source.v" \
            --replace "$select" 'link_read_cell = !walker_turn ? walk_cell' || return
    fi
    $edit "$folder/source.v" "$folder/gold.v" --first-module || return
    $edit "$folder/source.v" "$folder/gate.v" --first-module --expect-word walk_cell 2 \
        --replace '? walk_cell :' "? (walk_req ? walk_cell : 11'd0) :" || return
    equiv_script "$folder" cell_allocator "$folder/gold.v" "$folder/gate.v"
    run_yosys "$folder"
}
walk_mask_reference() { walk_mask "$1" "$reference_rtl/cell_allocator.v"; }
walk_mask_current() { walk_mask "$1" rtl/cellbuf/cell_allocator.v; }

# reader_above_one and reader_above_two equal their compares while the reader is active
alloc_reader() {
    local folder=$1 plant=()
    [ "$mode" = plant ] && plant=(--replace "reader_above_two <= reader_left > 8'd3;"
                                            "reader_above_two <= reader_left > 8'd2;")
    $edit rtl/cellbuf/cell_allocator.v "$folder/cell_allocator.v" "${plant[@]}" --first-module \
        --insert flow/probe/cell_change_alloc_props.vh || return
    cat > "$folder/run.ys" << EOF2
read_verilog -formal -D FORMAL $folder/cell_allocator.v
read_verilog -formal flow/probe/cell_change_ebr_free.v
read_verilog rtl/cellbuf/secded.v rtl/cellbuf/round_robin8.v
prep -top cell_allocator
flatten
chformal -lower
memory_map
opt -fast
sat -verify -tempinduct -prove-asserts -set-assumes -seq 1 -set-at 1 rst 1 -maxsteps 12
EOF2
    run_yosys "$folder"
}

# Both allocators with the link-table address zero while it is not read, and the flags of the
# current one as wires of their compares
alloc_equiv() {
    local folder=$1 second="reader_left > 8'd2"
    [ "$mode" = plant ] && second="reader_left > 8'd1"
    # The address may be masked only because it goes to the link table alone, which reads it
    # only with its read enable
    local read_port=(--expect-word link_read_cell 2 --expect-text '.read_enable(link_read),'
                     --expect-text '.read_address(link_read_cell),')
    $edit "$reference_rtl/cell_allocator.v" "$folder/gold.v" --first-module "${read_port[@]}" \
        --replace 'wire [10:0] link_read_cell = walk_take ? walk_cell : walker_read_cell;' \
                  "wire [10:0] link_read_cell = link_read ? (walk_take ? walk_cell : walker_read_cell) : 11'd0;" || return
    $edit rtl/cellbuf/cell_allocator.v "$folder/gate.v" --first-module "${read_port[@]}" \
        --expect-text 'parameter integer WALK_LATENCY = 3' \
        --replace 'wire [10:0] link_read_cell = (walk_req && !walker_turn) ? walk_cell : walker_read_cell;' \
                  "wire [10:0] link_read_cell = link_read ? ((walk_req && !walker_turn) ? walk_cell : walker_read_cell) : 11'd0;" \
        --replace 'reg         reader_above_one;       // reader_left above 1' \
                  "wire        reader_above_one = reader_left > 8'd1;" \
        --replace 'reg         reader_above_two;       // reader_left above 2' \
                  "wire        reader_above_two = $second;" \
        --delete "reader_above_one <= queue_count[queue_read_pointer] > 8'd1;" \
        --delete "reader_above_two <= queue_count[queue_read_pointer] > 8'd2;" \
        --delete 'reader_above_one <= reader_above_two;' \
        --delete "reader_above_two <= reader_left > 8'd3;" || return
    equiv_script "$folder" cell_allocator "$folder/gold.v" "$folder/gate.v"
    run_yosys "$folder"
}

# The cell core with the merge and the pop copies flattened against the reference core and merge.
# The reference merge is renamed so that both can be read into one design.
core_equiv() {
    local folder=$1 pop='.pop(pop_next[n])'
    $edit "$reference_rtl/merge.v" "$folder/gold_merge.v" \
        --replace 'module merge (' 'module merge_reference (' || return
    $edit "$reference_rtl/cell_core.v" "$folder/gold.v" \
        --replace '    merge merge (' '    merge_reference merge (' || return
    # walk_cell must go to the allocator alone, and the parameters of the proofs of reassembly and
    # the allocator must be those of the core
    local checks=(--expect-word walk_cell 5 --expect-text 'localparam RD_LATENCY = 6;'
                  --expect-text 'localparam WALK_LATENCY = 3;')
    if [ "$mode" = plant ]; then
        $edit rtl/cell/cell_core.v "$folder/gate.v" "${checks[@]}" --replace '.pop(queue_pop[n])' "$pop" || return
    else
        $edit rtl/cell/cell_core.v "$folder/gate.v" "${checks[@]}" --check-only || return
    fi
    cat > "$folder/run.ys" << EOF2
read_verilog -D SYNTHESIS -lib $(ls rtl/*/*.v | grep -v -e '/cell_core.v$' -e '/merge.v$' -e '/pulse_copy.v$' | tr '\n' ' ')
read_verilog -lib -specify +/ecp5/cells_bb.v
read_verilog -D SYNTHESIS rtl/common/pulse_copy.v
read_verilog -D SYNTHESIS $folder/gold_merge.v $folder/gold.v
rename cell_core gold
read_verilog -D SYNTHESIS rtl/cell/merge.v $folder/gate.v
rename cell_core gate
proc; flatten; memory -nomap; opt_clean; async2sync; equiv_make gold gate equiv; hierarchy -top equiv
equiv_simple -seq 5; equiv_status -assert
EOF2
    run_yosys "$folder"
}

# RUN
# Name, function, what the proof shows, the planted fault, and the failure that the plant must give
proofs=(
    "fifo-fill|fifo_fill|desc_fifo head_fill equals its expression after a reset|read_stage1 left out of the head_fill load|base case fails"
    "fifo-equiv|fifo_equiv|desc_fifo, head_fill as that wire, against $reference|the head_fill wire without read_stage2|unproven: .*head_data \\("
    "merge-equiv|merge_equiv|merge, pop_next internal, against $reference|pop_next cleared by rst only|unproven: .*pop \\("
    "reassembly-equiv|reassembly_equiv|reassembly against $reference, walk_cell zero while walk_req is low|walk_cell without the walk_waiting choice|unproven: .*walk_cell \\("
    "walk-mask-reference|walk_mask_reference|$reference cell_allocator reads walk_cell only while walk_req is high|address select without walk_req|unproven: .*link_read_cell \\("
    "walk-mask-current|walk_mask_current|current cell_allocator reads walk_cell only while walk_req is high|address select without walk_req|unproven: .*link_read_cell \\("
    "alloc-reader|alloc_reader|cell_allocator reader_above_one and reader_above_two equal their compares|reader_above_two loaded with reader_left > 2|base case fails|undecided"
    "alloc-equiv|alloc_equiv|cell_allocator, flags as wires, address zero while not read, against $reference|the second flag as reader_left > 1|unproven: .*walker_wants_read \\("
    "core-equiv|core_equiv|cell_core with merge and pop copies against $reference|the FIFO pop taken from pop_next|unproven: .*pop \\("
)

for entry in "${proofs[@]}"; do
    IFS='|' read -r name function _ <<< "$entry"
    mkdir -p "$build/$mode/$name"
    { start=$SECONDS
      "$function" "$build/$mode/$name"; echo $? > "$build/$mode/$name/prepared"
      echo $((SECONDS - start)) > "$build/$mode/$name/seconds"; } > "$build/$mode/$name/edit.log" 2>&1 &
done
wait

status=0
passed=0
for entry in "${proofs[@]}"; do
    IFS='|' read -r name function shows fault expected <<< "$entry"
    folder=$build/$mode/$name
    prepared=$(cat "$folder/prepared" 2> /dev/null || echo missing)
    if [ "$prepared" != 0 ] || [ -s "$folder/edit.log" ]; then
        result="failed, copies not written (exit $prepared): $(head -1 "$folder/edit.log")"
    else
        result="$(judge "$folder") ($(cat "$folder/seconds") s)"
    fi
    if [ "$mode" = proof ]; then
        printf '%-20s %s: %s\n' "$name" "$shows" "$result"
        case $result in proved*) passed=$((passed + 1)) ;; *) status=1 ;; esac
    else
        # A plant is caught only when the proof itself fails as expected, not when yosys stops or
        # times out
        if [[ $result == failed,* ]] && grep -qE "$expected" <<< "$result"; then
            printf '%-20s caught (%s): %s\n' "$name" "$fault" "$result"
            passed=$((passed + 1))
        else
            printf '%-20s NOT caught (%s): %s\n' "$name" "$fault" "$result"
            status=1
        fi
    fi
done

if [ "$mode" = proof ]; then
    echo "cell-change-proof: $passed of ${#proofs[@]} proved"
else
    echo "cell-change-proof-plant: $passed of ${#proofs[@]} planted faults caught"
fi
exit $status
