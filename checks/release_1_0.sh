#!/usr/bin/env bash
# ============================================================================
# release_1_0.sh : an earlier release's files, unchanged
# ============================================================================
# Every file listed in the sum file must exist in the build and equal its
# recorded checksum. A missing file or line that cannot be read fails. The
# sum file is release 1.0's unless RELEASE_SUMS names another, such as
# runs/release_1_1.sha256.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
sums=${RELEASE_SUMS:-runs/release_1_0.sha256}
release=$(basename "$sums" .sha256)
if [ ! -s "$sums" ]; then
  echo "$release: FAIL, no sum file $sums"
  exit 1
fi

checked=0
failed=()
while read -r sum path; do
  case "$sum" in
    "#"*|"") continue ;;
  esac
  if [ -z "$path" ] || [ ${#sum} -ne 64 ]; then
    failed+=("unreadable line '$sum $path'")
    continue
  fi
  if [ ! -f "$BUILD/$path" ]; then
    failed+=("$path missing")
  elif [ "$(sha256sum "$BUILD/$path" | cut -d' ' -f1)" != "$sum" ]; then
    failed+=("$path differs")
  fi
  checked=$((checked + 1))
done < "$sums"

if [ ${#failed[@]} -eq 0 ] && [ $checked -gt 0 ]; then
  echo "$release: PASS, $checked files equal the recorded ones"
else
  echo "$release: FAIL, ${failed[*]:-no file listed} ($checked listed)"
  exit 1
fi
