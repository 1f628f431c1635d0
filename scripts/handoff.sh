#!/bin/bash
# gathers the hand-off views of both levels of one speed grade into $BUILD/handoff_$GRADE,
# with a manifest, and reads them back as the receiving team would
set -euo pipefail
cd "$(dirname "$0")/.."

grade=${GRADE:-g1063}
build=${BUILD:-build}
reference=${REFERENCE:-build/handoff_g1063}
if [[ ! $grade =~ ^[A-Za-z0-9_]+$ ]]; then
  echo "handoff: grade '$grade' is not a plain name" >&2
  exit 1
fi

out=$build/handoff_$grade
rm -rf "$out"
mkdir -p "$out"

for design in nne_cluster nne_slice; do
  files=(
    "$build/$design/8_final.gds:$design.gds"
    "$build/$design/abstract/$design.lef:$design.lef"
    "$build/$design/8_final.v:$design.v"
  )
  for corner in SS TT FF; do
    files+=("$build/$design/abstract/${design}_$corner.lib:${design}_$corner.lib")
    files+=("$build/$design/abstract/${design}_$corner.spef:${design}_$corner.spef")
  done
  for mode in func func_fresh shift shift_fresh; do
    files+=("$build/$design/abstract/${design}_$mode.sdc:${design}_$mode.sdc")
  done
  for entry in "${files[@]}"; do
    source=${entry%%:*}
    target=${entry##*:}
    if [ ! -s "$source" ]; then
      echo "handoff: missing or empty $source" >&2
      exit 1
    fi
    cp "$source" "$out/$target"
  done

  # the build's own views stay as they are, since the top's flow and sign-off read them
  for corner in SS TT FF; do
    python3 scripts/grade_liberty.py --grade "$grade" --level "$design" --corner "$corner" \
      "$build/$design/abstract/${design}_$corner.lib" "$out/${design}_$corner.lib"
  done
done

commit=$(git rev-parse HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  commit="$commit (with uncommitted changes)"
fi
{
  echo "nne_cluster hand-off views, built from commit $commit"
  echo
  python3 scripts/check_handoff.py --describe --grade "$grade" "$out"
  echo
  echo "Checksums (SHA-1)"
  echo
  (cd "$out" && sha1sum $(ls | grep -v MANIFEST))
} > "$out/MANIFEST.new"
mv "$out/MANIFEST.new" "$out/MANIFEST"
cat "$out/MANIFEST"
echo

python3 scripts/check_handoff.py "$out" --grade "$grade" --reference "$reference" --out "$build/handoff_check_$grade"
