#!/bin/bash
# Layout picture of a database
set -euo pipefail

usage="usage: $0 [-w width] [-p partition.odb]... database.odb picture.png"
width=800
partitions=()
while getopts "w:p:" option; do
  case $option in
    w) width=$OPTARG ;;
    p) partitions+=("$OPTARG") ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -ne 2 ]; then
  echo "$usage" >&2
  exit 2
fi
database=$1
picture=$2

# check tools and databases
for tool in openroad klayout; do
  if ! command -v $tool > /dev/null; then
    echo "layout_picture: $tool not found" >&2
    exit 1
  fi
done
for file in "$database" "${partitions[@]}"; do
  if [ ! -f "$file" ]; then
    echo "layout_picture: $file not found" >&2
    exit 1
  fi
done

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# write the shapes to draw
cat > "$work/shapes.tcl" <<'TCL'
proc read_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set out [open $::env(LAYOUT_SHAPES) w]
set block [read_block $::env(LAYOUT_DATABASE)]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# list cells and blocks, without fillers and taps
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  switch -glob [$master getType] {
    CORE_SPACER - CORE_WELLTAP {}
    CORE* { puts $out "cell $corners" }
    BLOCK* { puts $out "block $corners [$master getName] [$inst getOrient] [$inst getName]" }
  }
}

# list signal wires
# Special nets and vias are left out, because the grid's straps and via arrays hide everything under them.
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $out "wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}

# list the macros of each partition in its own coordinates
foreach partition_path $::env(LAYOUT_PARTITIONS) {
  set partition [read_block $partition_path]
  set name [$partition getName]
  set master [[$block getDataBase] findMaster $name]
  if {$master eq "NULL"} {
    error "$partition_path holds $name, which is not a block of [$block getName]"
  }
  set partition_die [$partition getDieArea]
  set corners "[$partition_die xMin] [$partition_die yMin] [$partition_die xMax] [$partition_die yMax]"
  if {$corners ne "0 0 [$master getWidth] [$master getHeight]"} {
    error "$partition_path die $corners does not match the $name abstract"
  }
  puts $out "partition $name"
  foreach inst [$partition getInsts] {
    if {[string match BLOCK* [[$inst getMaster] getType]]} {
      set box [$inst getBBox]
      puts $out "macro $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
TCL
echo "layout_picture: reading $database ${partitions[*]}"
LAYOUT_SHAPES="$work/shapes.txt" LAYOUT_DATABASE="$database" LAYOUT_PARTITIONS="${partitions[*]}" \
  openroad -threads 4 -no_init -exit "$work/shapes.tcl" > "$work/shapes.log" 2>&1 || {
    cat "$work/shapes.log" >&2
    echo "layout_picture: openroad failed on $database" >&2
    exit 1
  }

# draw the picture
echo "layout_picture: drawing $picture"
LAYOUT_SHAPES="$work/shapes.txt" LAYOUT_PNG="$picture" LAYOUT_WIDTH=$width \
  klayout -zz -r "$(dirname "$0")/layout_picture.py"
