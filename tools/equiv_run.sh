#!/bin/bash
# Equivalence of one prepared job folder: prints the verdict line and what was
# compared, and passes only on the checker's exit code 0 with every point decided
# tools/equiv_run.sh JOB_FOLDER
set -u
tools=$(cd "$(dirname "$0")" && pwd)
if [ $# -ne 1 ] || [ ! -f "$1/job.yaml" ]; then
  echo "FAIL equivalence: no job.yaml in ${1:-(no folder given)}"
  exit 1
fi
cd "$1" || exit 1
rm -f run.log report.json eqcheck.log
eqcheck --config job.yaml > run.log 2>&1
status=$?
if ! grep -ho "Verdict: .*" run.log; then
  echo "FAIL equivalence: no verdict in $1/run.log"
  [ $status -ne 0 ] || status=1
fi
if [ $status -eq 0 ]; then
  python3 "$tools/equiv_report.py" . || status=1
else
  grep -ho "Found difference for .*\|diagnosis: suspect: .*" run.log | head -3
fi
exit $status
