#!/bin/sh
# stamp.sh STAMP CONFIG SECTIONS SETTINGS FILE...
# Writes STAMP with a hash of the input files, of the named sections of the
# block's config.mk and of the settings string. The file is rewritten only
# when the hash changes, so make reruns a stage on a change of content.
set -eu
stamp=$1
config=$2
sections=$3
settings=$4
shift 4

for file in "$config" "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

hash=$(
  {
    printf '%s\n' "$settings"
    awk -v wanted=" $sections " '
      /^# [A-Z ]+$/ { section = substr($0, 3) }
      index(wanted, " " section " ") { print }
    ' "$config"
    sha256sum "$@"
  } | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
  echo "stamp.sh: $(basename "$stamp") changed"
fi
