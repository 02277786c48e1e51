#!/bin/bash
# Equivalence of one prepared job folder: prints the verdict line, and passes
# only on the checker's exit code 0
# tools/equiv_run.sh JOB_FOLDER
set -u
if [ $# -ne 1 ] || [ ! -f "$1/job.yaml" ]; then
  echo "FAIL equivalence: no job.yaml in ${1:-(no folder given)}"
  exit 1
fi
cd "$1" || exit 1
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict" run.log || echo "FAIL equivalence: no verdict in $1/run.log"
exit $status
