#!/usr/bin/env bash
# Hand mutants of the release 1.2 write decode in the register block. The patched bench must
# fail on each, and pass on the unmutated copy.
set -u
cd "$(dirname "$0")/.."
src=build/eco12/src
out=build/eco12/mutants
term="req_addr\[11:8\] == 4'h0 \&\& req_write"

names=("none" "term removed" "bit 8 left out" "bit 11 left out" "bits 9 and 10 left out")
edits=(""
       "s/ \&\& $term/ \&\& req_write/"
       "s/$term/req_addr[11:9] == 3'h0 \&\& req_write/"
       "s/$term/req_addr[10:8] == 3'h0 \&\& req_write/"
       "s/$term/!req_addr[11] \&\& !req_addr[8] \&\& req_write/")

status=0
for index in "${!names[@]}"; do
    copy=$out/$index
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$src"/rtl "$src"/tb "$src"/model "$src"/tests "$src"/design.json "$copy"/
    sed -i "s#$src/#$copy/#g" "$copy/design.json"
    if [ -n "${edits[$index]}" ]; then
        sed -i "${edits[$index]}" "$copy/rtl/csr.sv"
        if cmp -s "$copy/rtl/csr.sv" "$src/rtl/csr.sv"; then
            echo "FAIL mutant $index (${names[$index]}): the edit matched nothing"
            status=1
            continue
        fi
    fi
    cat > "$copy/config.toml" <<CONFIG
include = ["signoff/rawang_dsp.limits.toml", "signoff/rawang_dsp.common.toml"]
name = "rawang_dsp-decode-mutant-$index"
design = "$copy/design.json"
CONFIG
    signoff run "$copy/config.toml" --only bench --out "$copy/signoff" > "$copy/signoff.log" 2>&1
    result=$?
    failed_runs=$(grep -c "fail run/" "$copy/signoff.log")
    first=$(grep -m1 -o "fail run/[^;]*" "$copy/signoff.log")
    if [ "$index" -eq 0 ]; then
        if [ $result -eq 0 ] && grep -q '^PASS  bench' "$copy/signoff.log"; then
            echo "PASS unmutated copy: the bench passes"
        else
            echo "FAIL unmutated copy: the bench does not pass (exit $result)"
            status=1
        fi
    elif [ $result -ne 0 ] && grep -q '^FAIL  bench' "$copy/signoff.log"; then
        echo "PASS mutant $index (${names[$index]}): caught, $failed_runs runs fail, first: $first"
    else
        echo "FAIL mutant $index (${names[$index]}): survived (exit $result)"
        status=1
    fi
done
exit $status
