#!/usr/bin/env bash
# writes a PNG of a database: layout_picture.sh DATABASE PICTURE
set -euo pipefail
export PICTURE="$2"
export PICTURE_RESOLUTION="${PICTURE_RESOLUTION:-0.3}"
here="$(cd "$(dirname "$0")" && pwd)"
printf 'read_db %s\ngui::show "source %s/layout_picture.tcl" false\n' "$1" "$here" > "$PICTURE.tcl"
QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit "$PICTURE.tcl"
rm -f "$PICTURE.tcl"
test -s "$PICTURE"
