#!/bin/sh
# Key lines of one stage's logs and reports: excerpt.sh LEVEL STAGE

level=$1
stage=$2
build=build/$level

# Lines of a log that match a pattern, without the rest of the log
pick() {
  [ -f "$1" ] && grep -E "$2" "$1"
}

# Worst setup and hold paths of a timing report, one line each
paths() {
  [ -f "$1" ] || return
  awk '
    /^Startpoint:/ { start = $2 }
    /^Endpoint:/ { end = $2 }
    /^Path Group:/ { group = $3 }
    /^Path Type:/ { type = $3 }
    /slack \(/ { printf "%-5s %-12s %8s  %s -> %s\n", type, group, $1, start, end }
  ' "$1" > /tmp/excerpt_paths.$$
  grep '^max' /tmp/excerpt_paths.$$ | sort -n -k3 | head -n 8
  grep '^min' /tmp/excerpt_paths.$$ | sort -n -k3 | head -n 4
  rm -f /tmp/excerpt_paths.$$
}

echo "$level $stage"
echo
case $stage in
  synth)
    cat $build/synth_summary.txt
    pick $build/synth_stat.txt 'Chip area|cells$|sequential'
    ;;
  floorplan)
    pick $build/floorplan.log 'FLW-01[0-9][0-9]|RSZ-0026|IFP-010[0-5]|ODB-0303'
    ;;
  place)
    pick $build/place.log 'RSZ-00(27|28|38|39|42)|FLW-0131|^Design area|^tns|^chain '
    echo
    paths $build/place_timing.rpt
    ;;
  groute)
    pick $build/groute.log '^Total wire overflow|^Min resource|^Bottleneck|GRT-0018|RSZ-00[0-9][0-9]|FLW-01(31|50|51)|^Design area|^tns|^worst slack'
    echo
    pick $build/groute.log '^(Metal[1-5]|TopMetal[12]) '
    echo
    paths $build/groute_timing.rpt
    ;;
  check)
    cat $build/floorplan_check.txt | grep -v '^\[INFO'
    ;;
  cts)
    pick $build/cts.log 'FLW-01(31|60|91)|CTS-00(33|36)|^Design area|^tns'
    pick $build/scan_hold.log 'FLW-0131|RSZ-00(32|46)'
    echo
    paths $build/cts_timing.rpt
    ;;
  route)
    pick $build/route.log 'FLW-01(31|73)|DRT-0199|^Design area'
    echo
    paths $build/route_timing.rpt
    ;;
  finish)
    pick $build/finish.log 'FLW-01(31|70|71|72)|^Design area'
    echo
    paths $build/final_timing.rpt
    ;;
esac
