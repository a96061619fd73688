#!/usr/bin/env bash
# Release 1.2's sources (release 1.1's files with the status-clear patches applied) against a commit
# of the mainline, file by file; usage: scripts/fold_diff.sh COMMIT
set -euo pipefail

commit=${1:?commit}
release=c0bfffbf4265abf0fc796b9a7da7e8b096d9cae6
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/release12" "$work/mainline"
git archive "$release" rtl tb model design.json eco | tar -x -C "$work/release12"
for patch in "$work"/release12/eco/status_clear/{rtl,design,model,tb}.patch; do
  patch -s -p1 --no-backup-if-mismatch -d "$work/release12" < "$patch"
done
rm -rf "$work/release12/eco"
git archive "$commit" rtl tb model design.json | tar -x -C "$work/mainline"

status=0
for file in $(cd "$work/release12" && find . -type f | sort); do
  file=${file#./}
  if diff -q "$work/release12/$file" "$work/mainline/$file" > /dev/null; then
    echo "same $file"
  else
    echo "differs $file"
    [[ $file == tb/vectors/* ]] || diff -u --label "release12/$file" --label "$commit/$file" \
      "$work/release12/$file" "$work/mainline/$file" || true
    status=1
  fi
done
exit $status
