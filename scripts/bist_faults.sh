#!/bin/bash
# ======================================================================
# bist_faults.sh
# Memory BIST against injected SRAM faults
# ======================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

export TMPDIR=/tmp

work=build/checks/bist
threads=2
build_first=1
netlists=()

# The faulty macro is partition 3, bank b_hi: MBIST_FAIL bit 4 * 3 + 3
fault_instance='*u_part_3*b_hi*'
fault_map=00008000

# One stuck cell in a macro of each row, partitions 0, 5, 2 and 7 with
# banks 0 to 3 in turn, so that each row station's BIST write, enable
# and fail return are seen: bits 0, 21, 10 and 31
rows_instances='*u_part_0*a_lo*,*u_part_5*a_hi*,*u_part_2*b_lo*,*u_part_7*b_hi*'
rows_map=80200401

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist)        netlists+=("$2"); shift 2 ;;
        --work)           work=$2; shift 2 ;;
        --fault-instance) fault_instance=$2; shift 2 ;;
        --no-build)       build_first=0; shift ;;
        *) echo "usage: bist_faults.sh [--netlist FILE]... [--work FOLDER] [--fault-instance PATTERN] [--no-build]"
           exit 2 ;;
    esac
done
mkdir -p "$work"

fail() {
    echo "FAIL     $1"
    echo "BIST FAULTS FAIL"
    exit 1
}

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

bench=(tests/cases/fakeram_256x128_faulty.sv sim/asap7_icg.sv tests/bist/bist_tb.sv)

if [ ${#netlists[@]} -eq 0 ]; then
    command -v verilator > /dev/null || fail "build            verilator not found"
    mapfile -t design < <(python3 -c 'import json; [print(f) for f in json.load(open("designs/sce_top.json"))["files"]]')
    [ ${#design[@]} -gt 0 ] || fail "build            no design files in designs/sce_top.json"
    if [ "$build_first" -eq 1 ] || [ ! -x "$work/obj/Vbist_tb" ]; then
        verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
            --top-module bist_tb -Mdir "$work/obj" "${design[@]}" "${bench[@]}" \
            > "$work/build.log" 2>&1 || fail "build            verilator failed, see $work/build.log"
    fi
    simulate() { "$work/obj/Vbist_tb" "$@"; }
    source_name=rtl
else
    for netlist in "${netlists[@]}"; do
        [ -f "$netlist" ] || fail "build            $netlist does not exist"
    done
    command -v iverilog > /dev/null || fail "build            iverilog not found"

    # Cell models of every threshold, and netlists whose instances clash
    # with a net's name copied with those renamed
    cells=$(python3 scripts/reset_xcheck.py --cell-library "$work/cells") || fail "build            no cell library"
    mapfile -t simulated < <(python3 scripts/reset_xcheck.py --simulation-netlists "$work/netlists" \
        $(printf -- '--netlist %s ' "${netlists[@]}"))
    [ ${#simulated[@]} -eq ${#netlists[@]} ] || fail "build            netlists could not be prepared"

    start=$(date +%s)
    iverilog -g2012 -s bist_tb -o "$work/bist.vvp" "${simulated[@]}" "$cells" "${bench[@]}" \
        > "$work/build.log" 2>&1 || fail "build            iverilog failed, see $work/build.log"
    echo "         build            ${#netlists[@]} netlists compiled in $(( $(date +%s) - start )) s"
    simulate() { vvp -n "$work/bist.vvp" "$@"; }
    source_name=netlist
fi

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# Each run: name, fault, instances, expected MBIST_FAIL, faulty macros
runs=(
    "none     none     -                  00000000     0"
    "stuck    stuck    $fault_instance    $fault_map   1"
    "coupling coupling $fault_instance    $fault_map   1"
    "rows     stuck    $rows_instances    $rows_map    4"
)

failed=0
for entry in "${runs[@]}"; do
    read -r run fault instances expected_map expected_injected <<< "$entry"
    [ "$instances" = - ] && instances=""
    log="$work/$source_name-$run.log"
    start=$(date +%s)
    simulate +fault=$fault +fault_instance="$instances" > "$log" 2>&1
    seconds=$(( $(date +%s) - start ))

    status=$(sed -n 's/^BIST MBIST_STATUS 0x\([0-9a-fA-F]*\)$/\1/p' "$log")
    map=$(sed -n 's/^BIST MBIST_FAIL 0x\([0-9a-fA-F]*\)$/\1/p' "$log")
    injected=$(grep -c "^FAULT " "$log")
    if [ -z "$status" ] || [ -z "$map" ]; then
        echo "FAIL     $run  no MBIST result in $log"
        failed=$((failed + 1))
        continue
    fi

    # MBIST_STATUS bit 2 is fail
    status_fail=$(( (16#$status >> 2) & 1 ))
    expected_fail=$(( expected_injected > 0 ? 1 : 0 ))

    if [ "$injected" -ne "$expected_injected" ]; then
        verdict=FAIL
        detail="fault placed in $injected macros"
    elif [ "$status_fail" -ne "$expected_fail" ] || [ "${map,,}" != "$expected_map" ]; then
        verdict=FAIL
        detail="MBIST_STATUS 0x$status, MBIST_FAIL 0x$map, expected fail $expected_fail and 0x$expected_map"
    else
        verdict=PASS
        detail="MBIST_STATUS 0x$status, MBIST_FAIL 0x$map"
    fi
    printf '%-8s %-8s %-7s %s (%d s)\n' "$verdict" "$run" "$source_name" "$detail" "$seconds"
    [ "$verdict" = PASS ] || failed=$((failed + 1))
done

if [ "$failed" -eq 0 ]; then
    echo "BIST FAULTS PASS"
else
    echo "BIST FAULTS FAIL ($failed of ${#runs[@]} runs)"
    exit 1
fi
