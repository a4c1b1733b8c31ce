#!/bin/bash
# deliberate test bug: ring_in_data[37] of the hand-off LEF is moved one track, so it no longer meets its neighbour or its GDS shape
# ============================================================================
# views_pin_shift.sh
# Move one ring pin of the hand-off LEF
# ============================================================================

set -eu
cd "$(dirname "$0")/../.."

lef=build/views/vqe.lef
tech_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The copy may share the file with the real build, so a new file replaces it.
python3 tests/cases/views/shift_ring_pin.py "$lef" "$lef.new" --tech-lef "$tech_lef" --pin 'ring_in_data[37]'
mv "$lef.new" "$lef"
