#!/usr/bin/env bash
# redo a stage when the content of its inputs changed, whatever their dates
#   stamp.sh check RESULT INPUT...   remove RESULT if its inputs changed since it was made,
#                                    else date the inputs back so the flow keeps RESULT
#   stamp.sh record RESULT INPUT...  note the content of the inputs that made RESULT
set -euo pipefail

action=$1
result=$2
shift 2
stamp="$result.inputs"
# content only, so that a build folder reached by another path keeps its stamps
digest=$(sha1sum "$@" | cut -d' ' -f1 | sha1sum | cut -d' ' -f1)

case "$action" in
  check)
    if [ -e "$result" ]; then
      if [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
        touch -d '2000-01-01 00:00:00' "$@"
      else
        echo "inputs of $(basename "$result") changed, the stage is redone"
        rm -f "$result" "$stamp"
      fi
    fi
    ;;
  record)
    test -e "$result"
    echo "$digest" > "$stamp"
    ;;
  *)
    echo "stamp.sh: unknown action $action" >&2
    exit 2
    ;;
esac
