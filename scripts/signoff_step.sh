#!/bin/sh
set -u
summary=$1
logs=$2
name=$3
needs=$4
shift 4
log=$logs/$name.log
mkdir -p "$(dirname "$log")"

missing=""
for need in $needs; do
  grep -q "^PASS  $need " "$summary" || missing="$missing $need"
done
if [ -n "$missing" ]; then
  echo "FAIL  $name  not run, failed before it:$missing" | tee -a "$summary"
  exit 0
fi

echo "$name: $*"
if "$@" > "$log" 2>&1; then
  result=PASS
else
  result=FAIL
fi
last=$(grep -v -e '^[[:space:]]*$' -e '^make\[' "$log" | tail -n 1 | cut -c1-160)

# A sign-off run with only pending items open exits 0
case "$last" in
  "SIGNOFF OPEN"*) result=OPEN ;;
esac
echo "$result  $name  $last" | tee -a "$summary"
