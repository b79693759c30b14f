#!/bin/sh
# One planted fault or bad case of the top-level harness: prints "caught" or "MISSED" and its line.
# usage: run_plant.sh SIM CASE_DIR OUT_DIR "plant|netlist|bad ITEM"
sim=$1 cases=$2 out=$3
kind=${4%% *}
item=${4#* }
c=${item%%:*}
rest=${item#*:}

case $kind in
    plant)
        log=$out/$c-$rest.log
        name="$c --plant $rest"
        $sim --case $cases/$c.case --plant $rest > $log 2>&1
        status=$?
        ;;
    netlist)
        log=$out/$c-$rest-netlist.log
        name="$c --plant $rest --netlist"
        $sim --case $cases/$c.case --plant $rest --netlist > $log 2>&1
        status=$?
        ;;
    bad)
        n=$(printf '%s' "$rest" | cksum | cut -d' ' -f1)
        bad=$out/$c-bad-$n.case
        log=$out/$c-bad-$n.log
        name=$bad
        sed "$rest" $cases/$c.case > $bad
        if cmp -s $bad $cases/$c.case; then
            echo "MISSED  $bad is unchanged"
            exit 0
        fi
        $sim --case $bad > $log 2>&1
        status=$?
        ;;
    *)
        echo "MISSED  unknown kind $kind for $item"
        exit 0
        ;;
esac

if [ $status -ne 0 ] && tail -n 1 $log | grep -q '^[0-9]* passed, [1-9][0-9]* failed$'; then
    echo "caught  $name: $(grep -m 1 'FAIL\|^mismatch' $log)"
else
    echo "MISSED  $name"
fi
