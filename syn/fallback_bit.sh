#!/bin/sh
set -u
here=$(dirname "$0")
record=${1:-syn/fallback_image.txt}
folder=${2:-build/fallback}
second_slot=0x400000

fail() {
    echo "fallback-bit: $*"
    exit 1
}

# RECORD
[ -r "$record" ] || fail "cannot read $record"
commit=$(awk '$1 == "commit" { print $2 }' "$record")
recorded=$(awk '$1 == "sha256" { print $2 }' "$record")
echo "$commit" | grep -qxE '[0-9a-f]{40}' || fail "no commit of 40 hex digits in $record"
git cat-file -e "$commit^{commit}" 2> /dev/null || fail "commit $commit is not in the history of this clone"

# CLEAN CHECKOUT
tree=$folder/$commit
rm -rf "$tree" "$tree.tar" "$folder/pms_top.bit"
mkdir -p "$tree"
git archive --format=tar -o "$tree.tar" "$commit" || fail "git archive of $commit failed"
tar -x -f "$tree.tar" -C "$tree" || fail "cannot extract $tree.tar"
rm "$tree.tar"
[ ! -e "$tree/build" ] || fail "the checkout of $commit has a build folder of its own"
mkdir "$tree/build"

# RELEASE FLOW
# The commit's own make runs with a bare environment, so that no variable or
# make flag of this tree (SEED, BOOT_ADDR, -j) reaches it.
start=$(date +%s)
env -i PATH="$PATH" HOME="$HOME" TMPDIR="${TMPDIR:-/tmp}" make -C "$tree" bit || fail "make bit of $commit failed"
bitstream=$tree/build/bit/pms_top.bit
[ -s "$bitstream" ] || fail "make bit of $commit wrote no bitstream"
actual=$(sha256sum "$bitstream" | cut -d' ' -f1)
echo "fallback-bit: $commit rebuilt in $(( $(date +%s) - start )) s, $(wc -c < "$bitstream") bytes, SHA-256 $actual"

# CHECKS
python3 "$here/check_boot_address.py" "$bitstream" $second_slot || fail "the rebuilt image does not boot the second slot"
echo "$recorded" | grep -qxE '[0-9a-f]{64}' || fail "no SHA-256 recorded in $record (it reads '$recorded')"
[ "$actual" = "$recorded" ] || fail "SHA-256 differs from the recorded $recorded"
cp "$bitstream" "$folder/pms_top.bit"
echo "fallback-bit: SHA-256 as recorded, $folder/pms_top.bit"
