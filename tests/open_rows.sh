#!/bin/bash
failed=""
stale=""

# The reason of the row under exactly this key, at the start of its line
row_reason() {
  [ -f "$PENDING" ] || return 0
  sed -n -E "s/^$1[[:space:]]+([^[:space:]].*)$/\1/p" "$PENDING" | head -n 1
}

for check in $CHECKS; do
  key=""
  item=""
  for entry in $OPEN_ROWS; do
    if [ "${entry%%:*}" = "$check" ]; then
      rest=${entry#*:}
      key=${rest%%:*}
      item=${rest#*:}
    fi
  done
  reason=""
  [ -n "$key" ] && reason=$(row_reason "$key")
  name=${check#check-}
  log=$LOGS/${name//-/_}.log

  if [[ " $FAILED " != *" $check "* ]]; then
    if [ -n "$reason" ]; then
      echo "WARNING $check: passes, so the row $key must be removed from $PENDING"
      stale="$stale $key"
    fi
  elif [ -z "$reason" ]; then
    failed="$failed $check"
  # The row holds open only its own item, so that a check that cannot run still fails.
  elif grep -q "^RESULT [a-z_]* FAIL" "$log" && grep -q "^FAIL $item:" "$log" \
    && ! grep "^FAIL " "$log" | grep -q -v "^FAIL $item:"; then
    echo "OPEN $check: $key $reason"
  else
    echo "$check: fails on more than $item, the item that the row $key holds open"
    failed="$failed $check"
  fi
done

[ -z "$failed" ] || echo "own checks failed:$failed"
[ -z "$stale" ] || echo "rows of passing checks in $PENDING:$stale"
[ -z "$failed$stale" ]
