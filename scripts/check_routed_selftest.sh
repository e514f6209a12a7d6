#!/bin/bash
# A finish report with negative setup slack must fail the routed check.
set -u
bad=$(mktemp)
sed -E 's/setup slow: WNS [-0-9.]+/setup slow: WNS -3.0/' build/layout/finish.rpt > "$bad"
if python3 scripts/check_routed.py "$bad" /dev/null > /dev/null; then
  echo "FAIL routed check passed a report with negative setup slack"
  rm -f "$bad"
  exit 1
fi
rm -f "$bad"
echo "PASS routed check rejects negative setup slack"
