#!/usr/bin/env bash
# Usage: scripts/antenna_strict/run.sh GDS TOPCELL OUT_DIR
#
# Antenna check of a whole chip's GDS with a stricter reading of the kit's
# own antenna deck. The kit's deck lets a net's diode protect every metal
# layer of the net, even where only a higher metal joins the diode to the
# gate, so it passes the nets that cross a partition's edge as long as the
# partition's diode lies somewhere on them. Here the deck is rewritten at
# run time so that a diode counts on a layer only where the layers up to that
# one already join it to the net; the deck itself stays in the kit. Each
# marker that the rewritten deck reports fails the check.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUT_DIR" >&2
  exit 2
fi
gds=$1 topcell=$2 out=$3
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for input in "$gds" "$deck_dir/antenna.drc"; do
  if [ ! -f "$input" ]; then
    echo "antenna_strict: missing $input" >&2
    exit 2
  fi
done
command -v klayout > /dev/null || { echo "antenna_strict: no klayout" >&2; exit 2; }
mkdir -p "$out"
# KLayout takes relative paths from the deck's folder
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb"

# The three edits: no net counts as protected as a whole, each layer's
# ratio sees the diode, and a layer's ratio is zero only where the diode is
# already joined at that layer. Each edit must match, or the deck has changed.
deck=$out/strict_antenna.drc
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' 'script_dir = '; do
  if ! grep -qF "$pattern" "$deck_dir/antenna.drc"; then
    echo "antenna_strict: the kit's deck no longer holds '$pattern'" >&2
    exit 2
  fi
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"

klayout -b -r "$deck" -rd threads="${THREADS:-4}" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; echo "antenna_strict: klayout failed" >&2; exit 1; }
if [ ! -s "$out/antenna.lyrdb" ]; then
  echo "antenna_strict: no report written" >&2
  exit 1
fi
python3 "$(dirname "$0")/count.py" "$out/antenna.lyrdb"
