# step NAME COMMAND...: runs one step with its log under $STEP_DIR and writes its verdict beside it,
# so that several lanes can run side by side
step() {
  local name=$1
  shift
  local log=$STEP_DIR/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "pass" > "$STEP_DIR/$name.result"
    echo "pass  $name  ($((SECONDS - start)) s)"
  else
    echo "fail" > "$STEP_DIR/$name.result"
    echo "FAIL  $name  ($((SECONDS - start)) s)"
    tail -n 40 "$log"
  fi
}

# summary LABEL: counts the verdicts and fails when any step failed
summary() {
  local passed failed
  passed=$(grep -l pass "$STEP_DIR"/*.result | wc -l)
  failed=$(grep -l fail "$STEP_DIR"/*.result | wc -l)
  echo
  if [ "$failed" -ne 0 ]; then
    echo "failed steps: $(grep -l fail "$STEP_DIR"/*.result | xargs -n1 basename | sed 's/\.result//' | tr '\n' ' ')"
  fi
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
}
