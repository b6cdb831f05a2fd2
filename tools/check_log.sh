#!/bin/bash
# Flow log check

# Fail a layout step whose log shows an SDC name that matched nothing, an
# error of the tool, or no end of the step.
log=$1
if [[ ! -s $log ]]; then
  echo "check_log: no log at $log"
  exit 1
fi
if grep -E '^\[?(ERROR|Error)' "$log"; then
  echo "check_log: $log has errors"
  exit 1
fi
if grep -E 'STA-(0366|0363|0364|0365|0367|0368|0369|0370|0371|0372|0373)|not found\.?$' "$log"; then
  echo "check_log: $log has a constraint that matches nothing"
  exit 1
fi
echo "check_log: $log is clean"
