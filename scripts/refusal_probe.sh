#!/bin/sh
# Each target that serves only some releases (review findings FM-3 and FM-5), made under a release
# that it does not serve, in an empty build folder: it must fail with its refusal, leave the build
# folder empty and leave the committed files that such targets write unchanged. Under a release
# that it serves, a dry run of it must not refuse.
#   scripts/refusal_probe.sh SCRATCH
set -u
[ $# -eq 1 ] || { echo "usage: scripts/refusal_probe.sh SCRATCH"; exit 2; }
scratch=$1
written="doc/spares.rst doc/spares_2_0.rst signoff/dongying_pcp_frozen.toml signoff/dongying_pcp_1_2_frozen.toml
runs/layout.png runs/placement.png"

# target, a release that it does not serve ('default' for make's own), a release that it serves
cases="spares-table default 1.2
spares-table 2.1 1.1
grade-spares-table default 2.0
grade-spares-table 1.2 2.0.1
eco-frozen default 1.1
eco12-frozen 2.0 1.2
eco-synth default 1.1
eco-equiv 3.0 1.2
eco-netlist 2.1 1.1
eco-clock-report 3.0 1.1
eco-rounds 3.0 1.1
eco-final 2.0.1 1.1
eco12-synth 3.0 1.2
eco12-equiv 2.1 1.2
eco12-change 3.0 1.2
eco12-final 3.0 1.2
repair-study default 2.0
compare-views default 2.0.1
compare-views 2.0 2.0.1
power-units 2.0 2.0.1
power-bench 1.2 2.1
power-monitor 1.0 3.0
power-states 2.0 3.0
power-tables 1.1 2.1
power-sram-estimate 2.0 2.0.1
runs/layout.png 2.1 3.0
runs/placement.png default 1.0"

rm -rf "$scratch"
mkdir -p "$scratch"
before=$(sha256sum $written)
status=0
count=0
echo "$cases" | while read -r target wrong right; do
    count=$((count + 1))
    build=$scratch/build_$count
    mkdir -p "$build"
    release_option="RELEASE=$wrong"
    shown=$wrong
    if [ "$wrong" = default ]; then
        release_option=
        shown=3.0
    fi
    log=$scratch/refused_$count.log
    if make --no-print-directory $release_option BUILD="$build" "$target" > "$log" 2>&1; then
        echo "MISS: make $target under $shown was not refused ($log)"
        exit 1
    fi
    if ! grep -q "^make $target: refused under release $shown: it serves only release .*$right" "$log"; then
        echo "MISS: make $target under $shown failed without its refusal naming release $right ($log)"
        exit 1
    fi
    if [ -n "$(ls -A "$build")" ]; then
        echo "MISS: make $target under $shown wrote into the build folder: $(ls -A "$build" | head -3 | tr '\n' ' ')"
        exit 1
    fi
    # a dry run that keeps going may stop only on an input that an earlier run leaves in the
    # build folder, which is empty here
    dry=$scratch/served_$count.log
    make --no-print-directory -n -k RELEASE=$right BUILD="$build/dry" "$target" > "$dry" 2>&1
    dry_status=$?
    if grep -q "refused" "$dry"; then
        echo "MISS: a dry run of make $target under $right refused ($dry)"
        exit 1
    fi
    if [ $dry_status -ne 0 ] && grep -v "No rule to make target '$build/dry/" "$dry" | grep -q '\*\*\*'; then
        echo "MISS: a dry run of make $target under $right failed other than on a missing earlier run ($dry)"
        exit 1
    fi
    served="a dry run goes ahead"
    [ $dry_status -eq 0 ] || served="a dry run stops only on $(grep -c "No rule to make target" "$dry") inputs of earlier runs"
    echo "refusal_probe: make $target under $shown refused, nothing built: $(grep -m1 refused "$log" | sed 's/^make [^:]*: //'); under $right $served"
done || status=1
rm -rf "$scratch"/build_*
after=$(sha256sum $written)
if [ "$before" != "$after" ]; then
    echo "MISS: a committed file changed during the probe"
    status=1
fi
[ $status -eq 0 ] && echo "refusal_probe: $(echo "$cases" | wc -l) refusals seen, every committed file that such targets write unchanged"
exit $status
