#!/usr/bin/env bash
# Prints the key of a release build step on a commit: release_key.sh COMMIT STEP, with the release's
# steps on standard input in build order, one a line: the step's name, a tab, its make target with its
# variables (flow/release.mk writes them).
#
# A step is built again when the content of its inputs changes, not whenever any file of the commit
# does. Its key is the SHA-1 of the targets of every step up to it, itself included, and of the blob
# list of the commit's tracked files less those that no build step reads:
#   - README.md, doc/ and runs/: text and records
#   - flow/release.mk and this script: the stamps and the sign-off and hand-off targets; the steps'
#     targets enter the key themselves
#   - the bench's sources and run list, its models and probes, the test cases, the reference model's
#     Python and the sign-off's design files (tb/ but tb/bench.mk, tests/, model/*.py, designs/):
#     only simulations and sign-off read them
#   - scripts/ci.sh: the landing checks, which start no release step
#   - signoff/pending: the sign-off's list of open items, which only sign-off reads
# and, for every step ahead of slice-eco, less the slice ECO's own scripts (flow/scripts/slice_eco*.tcl),
# which only slice-eco reads (flow/srs_slice.mk); for every step ahead of chest-eco, less the top ECO's
# own scripts (flow/scripts/top_eco_*.tcl), which only chest-eco reads (flow/srs_chest.mk); and for the
# slice's steps less the top's own RTL,
# constraints, flow configuration, scripts and sign-off files, which no slice step reads. Every other
# file counts, the make files of the bench, checks, model and both levels' flows included, since the
# Makefile includes them.
set -euo pipefail
commit=$1
step=$2
tree=$(git ls-tree -r "$commit") || { echo "release_key.sh: no commit $commit" >&2; exit 1; }
test -n "$tree" || { echo "release_key.sh: commit $commit lists no files" >&2; exit 1; }

targets=""
found=0
before_slice_eco=1
before_eco=1
while IFS=$'\t' read -r name target; do
  test -n "$name" || continue
  [ "$name" = slice-eco ] && before_slice_eco=0
  [ "$name" = chest-eco ] && before_eco=0
  targets+="$name	$target"$'\n'
  if [ "$name" = "$step" ]; then
    found=1
    break
  fi
done
[ $found = 1 ] || { echo "release_key.sh: no release step named $step" >&2; exit 1; }

text='README\.md|doc/.*|runs/.*|flow/release\.mk|flow/release_key\.sh'
simulation='tb/.*\.(sv|v|txt)|tests/.*|model/[^/]*\.py|designs/.*|scripts/ci\.sh|signoff/pending'
top='rtl/top/.*|constraints/srs_chest\.sdc|flow/srs_chest/.*|flow/scripts/top_[^/]*\.tcl|signoff/srs_chest[^/]*'
later=''
[ $before_eco = 0 ] || later='|flow/scripts/top_eco_[^/]*\.tcl'
[ $before_slice_eco = 0 ] || later+='|flow/scripts/slice_eco[^/]*\.tcl'
exclude="	($text|$simulation$later)\$"
case $step in slice-*) exclude="	($text|$simulation$later|$top)\$" ;; esac
files=$(printf '%s\n' "$tree" | grep -Ev "$exclude")
test -n "$files" || { echo "release_key.sh: no input files left on $commit" >&2; exit 1; }
{ printf '%s' "$targets"; printf '%s\n' "$files"; } | sha1sum | cut -d' ' -f1
