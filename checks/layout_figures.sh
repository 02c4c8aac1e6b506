#!/usr/bin/env bash
# ============================================================================
# layout_figures.sh : SLVT share, slice utilization and chain balance
# ============================================================================
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
report_dir=${FIGURES_REPORT:-$BUILD/flatsta/layout_figures}
failed=()

for figure in slvt_share slice_utilization chain_balance; do
  python3 checks/layout_figures.py "$figure" "$report_dir/$figure" || failed+=("$figure")
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "layout_figures: PASS, 3 of 3 figures met (${LAYOUT_STAGE:-final})"
else
  echo "layout_figures: FAIL, ${failed[*]} missed or unread (${LAYOUT_STAGE:-final})"
  exit 1
fi
