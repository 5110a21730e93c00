#!/bin/bash
# ============================================================================
# release.sh  Full-length runs of a clean checkout, one log per target
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
build=${BUILD:-build}
out=$build/release

if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    echo "release: the checkout has changes, commit or stash them first"
    exit 2
fi
commit=$(git rev-parse --short HEAD)
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rc "$out"/summary.md

# ----------------------------------------------------------------------------
# Groups run side by side, targets within a group one after another
# ----------------------------------------------------------------------------

run_group() {
    for target in "$@"; do
        start=$(date +%s)
        jobs=1
        [ "$target" = pnr-seeds ] && jobs=5
        make --no-print-directory -j$jobs BUILD="$build" "$target" > "$out/$target.log" 2>&1
        echo "$? $(( $(date +%s) - start ))" > "$out/$target.rc"
    done
}

groups=(
    "pnr-seeds bit"
    "tb-full tb-coverage"
    "fault-full"
    "ooc-realigner egress-ooc ctrl-ooc port-ooc ingress-ooc"
    "egress-mutant realign-smoke-mutant ctrl-plant ctrl-sync-check"
)
extra=$(make --no-print-directory -pn BUILD="$build" 2>/dev/null | sed -n 's/^FULL_TARGETS := //p' | head -n 1)
listed=" ${groups[*]} "
late=""
for target in $extra; do
    case $listed in *" $target "*) ;; *) late="$late $target" ;; esac
done
[ -n "$late" ] && groups+=("$late")

for group in "${groups[@]}"; do
    run_group $group &
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

status=0
{
    echo "# Release runs of $commit"
    echo
    echo "| Target | Result | Minutes |"
    echo "|---|---|---|"
    for group in "${groups[@]}"; do
        for target in $group; do
            if [ -f "$out/$target.rc" ]; then
                read -r rc secs < "$out/$target.rc"
            else
                rc=missing secs=0
            fi
            if [ "$rc" = 0 ]; then result=pass; else result="FAIL ($rc)"; status=1; fi
            echo "| $target | $result | $(( secs / 60 )) |"
        done
    done
} > "$out/summary.md"
cat "$out/summary.md"
exit $status
