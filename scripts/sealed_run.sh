#!/usr/bin/env bash
# ============================================================================
# sealed_run.sh
# Runs a command that sees one folder of the project
# ============================================================================
#
# scripts/sealed_run.sh FOLDER REPORTS COMMAND [ARGUMENTS]
#
# FOLDER appears read-only at /tmp/handoff and REPORTS writable at
# /tmp/readback, where the command starts. The installed tools, the kit and
# the flow platform stay in place.

set -euo pipefail

if [[ $# -lt 3 ]]; then
  echo "sealed_run: FOLDER REPORTS COMMAND [ARGUMENTS]" >&2
  exit 2
fi
folder=$(realpath -e "$1")
reports=$(realpath -e "$2")
shift 2

# Sign-off's own files, the work areas, the caches with every build, the
# checkout and the home folder are hidden under empty file systems.
hidden=("$PWD" "$folder" "$reports" /opt/signoff /work /var/cache "${HOME:-}")

for path in "$folder" "$reports"; do
  if [[ $path == /tmp || $path == /tmp/* ]]; then
    echo "sealed_run: $path lies under /tmp, which the namespace replaces" >&2
    exit 2
  fi
done

# The folders are bound under a fresh /tmp first, since their own paths
# disappear once the areas above are hidden.
exec unshare --map-root-user --mount bash -euo pipefail -c '
  folder=$1 reports=$2
  shift 2
  mount -t tmpfs sealed /tmp
  mkdir /tmp/handoff /tmp/readback
  mount --bind "$folder" /tmp/handoff
  mount -o remount,bind,ro /tmp/handoff
  mount --bind "$reports" /tmp/readback
  while [[ $1 != -- ]]; do
    if [[ -d $1 ]]; then
      mount -t tmpfs sealed "$1"
    fi
    shift
  done
  shift

  for path in /opt/signoff /work /var/cache "${HOME:-}"; do
    if [[ -n $(ls -A "$path" 2>/dev/null) ]]; then
      echo "sealed_run: $path is still visible" >&2
      exit 2
    fi
  done
  echo "sealed_run: /tmp/handoff is $folder, /tmp/readback is $reports"

  cd /tmp/readback
  exec "$@"
' sealed_run "$folder" "$reports" "${hidden[@]}" -- "$@"
