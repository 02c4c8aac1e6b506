#!/usr/bin/env bash
# ============================================================================
# views_manifest.sh : size, checksum and commit of each hand-off view
# ============================================================================
# The commit is marked dirty when the checkout differs from it, since the
# commit alone did not then build the views.
set -eu
manifest=$1
shift

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain)" ]; then
  commit="$commit-dirty"
fi

{
  printf 'file\tbytes\tsha256\tcommit\n'
  for file in "$@"; do
    printf '%s\t%s\t%s\t%s\n' "$(basename "$file")" "$(stat -c %s "$file")" \
      "$(sha256sum "$file" | cut -d' ' -f1)" "$commit"
  done
} > "$manifest.partial"
mv "$manifest.partial" "$manifest"
