#!/bin/sh
# The settings of each release, made alone and as a sub-make of release 3.0's make (make
# release-listing, mk/listing.mk), one file each in OUT; with REFERENCE, a folder written the same
# way before a change of the make files, each file must equal its reference byte for byte.
#   scripts/release_listing.sh OUT [REFERENCE]
# Each make runs with a clean environment, so that the listing depends on the make files and the
# build folder only. The comparison is first seen to fail on a copy of one listing with one
# character changed.
set -u
[ $# -ge 1 ] && [ $# -le 2 ] || { echo "usage: scripts/release_listing.sh OUT [REFERENCE]"; exit 2; }
out=$1
reference=${2:-}
releases="1.0 1.1 1.2 2.0 2.0.1 2.1 3.0"
: "${PDK_ROOT:?PDK_ROOT is not set}" "${FLOW_HOME:?FLOW_HOME is not set}"

clean_make() {
    env -i PATH="$PATH" HOME="$HOME" PDK_ROOT="$PDK_ROOT" FLOW_HOME="$FLOW_HOME" "$@"
}

rm -rf "$out"
mkdir -p "$out"
status=0
for release in $releases; do
    clean_make make -s --no-print-directory RELEASE=$release release-listing > "$out/alone_$release.txt" 2>&1 \
        || { echo "MISS: the listing of $release alone failed ($out/alone_$release.txt)"; status=1; }
    clean_make env LISTING_RELEASE=$release make -s --no-print-directory release-listing-sub > "$out/sub_$release.txt" 2>&1 \
        || { echo "MISS: the listing of $release under 3.0 failed ($out/sub_$release.txt)"; status=1; }
    for mode in alone sub; do
        grep -q '^stamp ' "$out/${mode}_$release.txt" || { echo "MISS: no stamp in $out/${mode}_$release.txt"; status=1; }
        if grep -q '^MISS' "$out/${mode}_$release.txt"; then
            grep '^MISS' "$out/${mode}_$release.txt"
            status=1
        fi
    done
    echo "release_listing: $release: $(wc -l < "$out/alone_$release.txt") lines alone, $(wc -l < "$out/sub_$release.txt") under 3.0"
done
[ $status -eq 0 ] || exit 1
[ -n "$reference" ] || exit 0

compare() {
    result=0
    for release in $releases; do
        for mode in alone sub; do
            if ! cmp -s "$1/${mode}_$release.txt" "$2/${mode}_$release.txt"; then
                echo "MISS: $1/${mode}_$release.txt differs from $2/${mode}_$release.txt"
                result=1
            fi
        done
    done
    return $result
}

probe=$out/probe
mkdir -p "$probe"
cp "$out"/*.txt "$probe/"
sed -i '0,/^FLOW_COMPACT=1$/s//FLOW_COMPACT=2/' "$probe/alone_3.0.txt"
if cmp -s "$probe/alone_3.0.txt" "$out/alone_3.0.txt"; then
    echo "MISS: the probe found no line FLOW_COMPACT=1 to change"
    exit 1
fi
if compare "$probe" "$reference" > "$probe/compare.txt"; then
    echo "MISS: the comparison passed a listing with one setting changed"
    exit 1
fi
echo "release_listing: a listing with one setting changed fails, as it must: $(cat "$probe/compare.txt")"
compare "$out" "$reference" || exit 1
for release in $releases; do
    echo "release_listing: $release: alone and under 3.0 equal to $reference ($(sha256sum < "$out/alone_$release.txt" | cut -c1-12), $(sha256sum < "$out/sub_$release.txt" | cut -c1-12))"
done
