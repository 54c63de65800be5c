#!/usr/bin/env bash
# Usage: [LAYOUT_MARK=INSTANCES] scripts/layout_picture.sh DATABASE PICTURE.png [WIDTH]
set -euo pipefail
database=$1
picture=$2
width=${3:-700}
rects=$(mktemp --suffix=.rects)
trap 'rm -f "$rects"' EXIT
here=$(cd "$(dirname "$0")" && pwd)
env LAYOUT_DB="$database" LAYOUT_RECTS="$rects" openroad -python -exit -no_splash "$here/layout_picture.py" > /dev/null
env LAYOUT_RECTS="$rects" LAYOUT_PNG="$picture" LAYOUT_WIDTH="$width" klayout -zz -r "$here/layout_picture.py"
echo "wrote $picture"
