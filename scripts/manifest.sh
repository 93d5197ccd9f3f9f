#!/bin/sh
# ==============================================================================
# manifest.sh  Size, checksum and commit of each hand-off view
# ==============================================================================

set -eu

folder=$1
shift

commit=$(git rev-parse HEAD) || { echo "manifest: no git commit to name" >&2; exit 1; }

# Views are built from the checkout and are never committed themselves
committed=$(git ls-files -- build '*.gds' '*.lef' '*.lib' '*.spef')
if [ -n "$committed" ]; then
  echo "manifest: view files are committed: $committed" >&2
  exit 1
fi

if [ -n "$(git status --porcelain)" ]; then
  tree="working tree with uncommitted changes"
else
  tree="clean working tree"
fi

printf 'Commit  %s (%s)\n\n' "$commit" "$tree"
printf '%-24s %12s  %s\n' File Bytes SHA-256
for name in "$@"; do
  file=$folder/$name
  [ -f "$file" ] || { echo "manifest: $file is missing" >&2; exit 1; }
  printf '%-24s %12d  %s\n' "$name" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d ' ' -f 1)"
done
