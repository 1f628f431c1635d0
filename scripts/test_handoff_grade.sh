#!/bin/bash
# the hand-off check against one Liberty view that carries the other grade's core_clk period
set -euo pipefail
cd "$(dirname "$0")/.."

grade=${GRADE:-g1063}
build=${BUILD:-build}
reference=${REFERENCE:-build/handoff_g1063}
view=${VIEW:-nne_cluster_SS.lib}
if [ "$grade" = g1063 ]; then
  other=${OTHER_GRADE:-g1134}
else
  other=${OTHER_GRADE:-g1063}
fi
package=${1:-$build/handoff_$grade}

cannot() {
  echo "test_handoff_grade: cannot run: $*" >&2
  exit 2
}

# preconditions
[ -f "$package/MANIFEST" ] || cannot "no package at $package"
[ -s "$package/$view" ] || cannot "no $view in $package"
period() {
  python3 -c 'import sys; sys.path.insert(0, "scripts"); from grade_liberty import period_ps; print(f"{period_ps(sys.argv[1]):g}")' "$1"
}
own_period=$(period "$grade") || cannot "no core_clk period of grade $grade"
other_period=$(period "$other") || cannot "no core_clk period of grade $other"
[ "$own_period" != "$other_period" ] || cannot "grades $grade and $other share the period $own_period ps"

scratch=$(mktemp -d "${TMPDIR:-/tmp}/handoff_grade.XXXXXX")
trap 'rm -rf "$scratch/package"' EXIT
cp -r "$package" "$scratch/package" || cannot "package not copied to $scratch"

check() {
  local status=0
  python3 scripts/check_handoff.py "$scratch/package" --grade "$grade" --reference "$reference" \
    --out "$scratch/$1" > "$scratch/$1.log" 2>&1 || status=$?
  [ -f "$scratch/$1/report.txt" ] || cannot "the check wrote no report, see $scratch/$1.log"
  return $status
}

# unmodified copy
if ! check pristine; then
  echo "test_handoff_grade: FAIL: the check fails on the unmodified copy of $package, see $scratch/pristine/report.txt"
  exit 1
fi
echo "test_handoff_grade: the check passes on the unmodified copy of $package"

# The checksum in the manifest is renewed with the view, so that the period is the only finding.
python3 - "$scratch/package" "$view" "$other_period" <<'PYTHON' || cannot "$view not rewritten"
import hashlib
import re
import sys

sys.path.insert(0, "scripts")
from grade_liberty import time_unit_ps

package, view, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
path = f"{package}/{view}"
text = open(path).read()
unit = time_unit_ps(re.search(r"^\s*time_unit\s*:\s*([^;]*);", text, re.M).group(1))
text, count = re.subn(r"(^\s*min_period\s*:\s*)[^;]*;", lambda match: f"{match.group(1)}{period / unit:.5f};", text,
                      flags=re.M)
if count != 1:
    sys.exit(f"{count} min_period lines in {view}")
old = hashlib.sha1(open(path, "rb").read()).hexdigest()
open(path, "w").write(text)
new = hashlib.sha1(text.encode()).hexdigest()
manifest = open(f"{package}/MANIFEST").read()
manifest, count = re.subn(rf"^{old}  {re.escape(view)}$", f"{new}  {view}", manifest, flags=re.M)
if count != 1:
    sys.exit(f"{count} checksum lines of {view} in the manifest")
open(f"{package}/MANIFEST", "w").write(manifest)
PYTHON

# other grade's period in one view
if check faulty; then
  echo "test_handoff_grade: FAIL: the check passes with $view at $other_period ps, see $scratch/faulty/report.txt"
  exit 1
fi
findings=$(sed -n '/^HANDOFF CHECK FAIL$/,$p' "$scratch/faulty/report.txt" | sed -n 's/^  //p')
count=$(printf '%s\n' "$findings" | grep -c . || true)
if [ "$count" -ne 1 ] || ! printf '%s\n' "$findings" | grep -q "^$view: core_clk min_period $other_period ps"; then
  echo "test_handoff_grade: FAIL: expected one finding on the core_clk min_period of $view, the check gave $count:"
  printf '%s\n' "$findings" | sed 's/^/  /'
  exit 1
fi
echo "test_handoff_grade: the check fails on $view at $other_period ps, and on nothing else:"
echo "  $findings"
echo "test_handoff_grade: PASS (reports in $scratch)"
