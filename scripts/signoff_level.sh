#!/bin/bash
# One level's sign-off run for 'make signoff'.
#   scripts/signoff_level.sh LEVEL JOBS LOG_DIR "SIGNOFF_ARGS" INPUT...
# Writes LOG_DIR/signoff_LEVEL.log and .rc (the command's exit status). INPUT names the build outputs that the
# level's configuration reads (files, or folders whose files all count).
#
# A release run spans working sessions, and a stop ends it. When the log and exit status of an earlier run stand
# beside a record of the same commit, no change to tracked files, the same arguments and inputs of the same
# content, that run's verdict is kept and the command is not run again. Any other case removes the record and the
# status first, so a run that is stopped leaves none, and runs the command.
set -u
level=$1
jobs=$2
logs=$3
args=$4
shift 4

log=$logs/signoff_$level.log
rc=$logs/signoff_$level.rc
record=$logs/signoff_$level.inputs
mkdir -p "$logs"

next=$(mktemp "$record.XXXXXX")
{
  echo "commit $(git rev-parse HEAD)"
  git status --porcelain --untracked-files=no | sed 's/^/changed /'
  echo "arguments -j $jobs $args"
  for input in "$@"; do
    if [ -d "$input" ]; then
      find "$input" -type f | LC_ALL=C sort | xargs -r sha256sum
    elif [ -f "$input" ]; then
      sha256sum "$input"
    else
      echo "missing $input"
    fi
  done
} > "$next"

if [ -f "$record" ] && [ -f "$rc" ] && [ -f "$log" ] && cmp -s "$next" "$record" && ! grep -q "^missing " "$next"; then
  rm -f "$next"
  echo "signoff_level: $level keeps the verdict of its run of $(date -r "$rc" '+%F %T'), on the same commit and inputs: $(grep -h '^SIGNOFF' "$log")"
  exit 0
fi

rm -f "$record" "$rc"
signoff run "signoff/$level.toml" -j "$jobs" $args > "$log" 2>&1
echo $? > "$rc"
mv "$next" "$record"
