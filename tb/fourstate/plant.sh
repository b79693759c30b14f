#!/usr/bin/env bash
set -u

build=$1
plants=$2
jobs=${3:-2}
testbench=${FOURSTATE_TB:-tb/fourstate/tb_fourstate.v}
models="$(ls sim/ecp5/*.v | sort) sim/flash/qspi_flash.v"
rtl=$(ls rtl/*/*.v | sort)

run_plant() {
    local name=$1 file=$2 script=$3
    local dir=$build/$name
    rm -rf "$dir"
    mkdir -p "$dir"

    # PLANTED COPY
    local copy=$dir/$(basename "$file")
    sed "$script" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "$name: ERROR, the edit changed nothing in $file"
        return 1
    fi
    local sources=""
    for source in $rtl; do
        if [ "$source" = "$file" ]; then sources="$sources $copy"; else sources="$sources $source"; fi
    done

    # BUILD AND RUN
    if ! iverilog -g2012 -DSYNTHESIS -s tb_fourstate -o "$dir/tb.vvp" $testbench $models $sources \
            > "$dir/build.log" 2>&1; then
        echo "$name: ERROR, iverilog failed ($dir/build.log)"
        return 1
    fi
    vvp -n "$dir/tb.vvp" > "$dir/run.log" 2>&1
    local status=$?
    local summary
    summary=$(grep -v '^\S*: \$finish' "$dir/run.log" | tail -1)

    # A plant counts as caught only on a complete run that reports failed checks
    if [ $status -ne 0 ] || ! echo "$summary" | grep -Eq '^[0-9]+ passed, [0-9]+ failed$'; then
        echo "$name: ERROR, run did not finish (exit $status, last line \"$summary\")"
        return 1
    fi
    if echo "$summary" | grep -Eq ' 0 failed$'; then
        echo "$name: MISSED, $summary"
        return 1
    fi
    echo "$name: caught, $summary"
    grep '^FAIL' "$dir/run.log" | sed 's/^/    /'
    return 0
}

export -f run_plant
export build testbench models rtl

mkdir -p "$build"
grep -v '^\s*$' "$plants" | while read -r name file script; do
    printf '%s\t%s\t%s\n' "$name" "$file" "$script"
done > "$build/plants.tsv"

total=$(wc -l < "$build/plants.tsv")
caught=$(tr '\n' '\0' < "$build/plants.tsv" | xargs -0 -P "$jobs" -I{} bash -c \
    'IFS=$'"'"'\t'"'"' read -r name file script <<< "$1"; run_plant "$name" "$file" "$script" > "$build/$name.result"; echo $?' _ {} \
    | grep -c '^0$')

while IFS=$'\t' read -r name file script; do
    cat "$build/$name.result"
done < "$build/plants.tsv"
echo "plants caught: $caught of $total"
test "$caught" -eq "$total"
