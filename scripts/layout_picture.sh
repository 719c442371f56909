#!/bin/bash
# Draw a placed or routed database as a PNG through DEF and KLayout
set -euo pipefail

database=$1
picture=$2
width=${3:-800}
height=${4:-400}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "layout_picture: writing DEF of $database"
cat > "$work/write_def.tcl" <<TCL
read_db $database
write_def $work/layout.def
TCL
openroad -exit -no_init "$work/write_def.tcl" > "$work/write_def.log" 2>&1

# every LEF the flow used: the platform, its register files and any abstract beside the database
lefs="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
for name in asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_64x64 fakeregfile_128x64; do
  lefs="$lefs $FLOW_HOME/platforms/asap7/lef/$name.lef"
done
for abstract in ${LAYOUT_ABSTRACTS:-}; do
  lefs="$lefs $abstract"
done

echo "layout_picture: drawing $picture"
LAYOUT_DEF="$work/layout.def" LAYOUT_LEFS="$lefs" LAYOUT_PNG="$picture" LAYOUT_WIDTH=$width LAYOUT_HEIGHT=$height \
  klayout -zz -r "$(dirname "$0")/layout_picture.py"
