#!/usr/bin/env bash
# Compares two build folders of one commit, stage by stage: every saved
# database, the synthesized and final netlists, the SPEF, the GDS, a DEF
# written from each final database, every file that make views wrote, the
# flow's reports and the stage logs (with run times taken out), and the
# databases, layout and views of the ECO, the 1.125 GHz grade and the
# compact derivative where a build holds them. Prints one line per item and
# fails on any difference or any file that is missing on either side.
#
#   tests/compare_builds.sh BUILD_A BUILD_B
set -uo pipefail
if [ $# -ne 2 ] || [ ! -d "$1/flow" ] || [ ! -d "$2/flow" ]; then
  echo "usage: tests/compare_builds.sh BUILD_A BUILD_B (build folders with flow/)" >&2
  exit 2
fi
a=$1
b=$2
equal=0
differ=0
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

compare() {
  local label=$1 one=$2 other=$3
  if [ ! -f "$one" ] || [ ! -f "$other" ]; then
    echo "MISSING  $label"
    differ=$((differ + 1))
  elif cmp -s "$one" "$other"; then
    echo "equal    $label  $(md5sum < "$one" | cut -c1-32)"
    equal=$((equal + 1))
  else
    echo "DIFFER   $label  $(md5sum < "$one" | cut -c1-32) $(md5sum < "$other" | cut -c1-32)"
    differ=$((differ + 1))
  fi
}

# DATABASES AND LAYOUT
for stage in 1_synth 2_1_floorplan 2_2_macros 2_3_pins 2_4_pdn 3_2_place_gp 3_3_resized 3_4_detail \
             3_5_scan 4_1_cts 4_2_cts_repaired 5_1_grt 5_2_route 5_3_eco 6_final; do
  compare "$stage.odb" "$a/flow/$stage.odb" "$b/flow/$stage.odb"
done
for file in 1_synth.v 5_1_grt.guide 6_final.v; do
  compare "$file" "$a/flow/$file" "$b/flow/$file"
done

# The SPEF's *DATE line and the GDS's creation and modification dates (the
# BGNLIB and BGNSTR records) are taken out before the comparison.
undated() {
  local file=$1 out=$2
  [ -f "$file" ] || return 0
  case "$file" in
    *.spef) grep -v '^\*DATE ' "$file" > "$out" ;;
    *.gds) python3 - "$file" "$out" <<'PY'
import sys
data = bytearray(open(sys.argv[1], "rb").read())
position = 0
while position + 4 <= len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    kind = data[position + 2:position + 4]
    if length < 4:
        sys.exit(f"{sys.argv[1]}: GDS record of length {length} at byte {position}")
    if kind in (b"\x01\x02", b"\x05\x02"):
        data[position + 4:position + length] = bytes(length - 4)
    position += length
open(sys.argv[2], "wb").write(data)
PY
    ;;
  esac
}
for file in 6_final.spef 6_final.gds; do
  undated "$a/flow/$file" "$scratch/a_$file"
  undated "$b/flow/$file" "$scratch/b_$file"
  compare "$file (dates out)" "$scratch/a_$file" "$scratch/b_$file"
done

# DEF OF THE FINAL DATABASES
for side in a b; do
  folder=$a
  [ "$side" = b ] && folder=$b
  if [ -f "$folder/flow/6_final.odb" ]; then
    printf 'read_db %s\nwrite_def %s\n' "$folder/flow/6_final.odb" "$scratch/$side.def" > "$scratch/$side.tcl"
    openroad -no_init -exit "$scratch/$side.tcl" > "$scratch/$side.log" 2>&1 || cat "$scratch/$side.log"
  fi
done
compare "6_final.def" "$scratch/a.def" "$scratch/b.def"

# VIEWS AND REPORTS
for folder in views flow/views flow/reports; do
  if [ ! -d "$a/$folder" ] || [ ! -d "$b/$folder" ]; then
    echo "MISSING  $folder/"
    differ=$((differ + 1))
    continue
  fi
  for file in $( (cd "$a/$folder" && find . -type f; cd "$b/$folder" && find . -type f) | sort -u); do
    case "$file" in
      *.gds|*.spef)
        name=$(basename "$file")
        rm -f "$scratch/a_$name" "$scratch/b_$name"
        undated "$a/$folder/$file" "$scratch/a_$name"
        undated "$b/$folder/$file" "$scratch/b_$name"
        compare "$folder/${file#./} (dates out)" "$scratch/a_$name" "$scratch/b_$name" ;;
      *)
        compare "$folder/${file#./}" "$a/$folder/$file" "$b/$folder/$file" ;;
    esac
  done
done

# STAGE LOGS
# Lines that carry run times or memory are taken out, the ORFS summary row
# (stage, seconds, megabytes, database hash) among them.
filter() {
  grep -v -i -E 'elapsed|runtime|seconds|cpu time|time:|time spent|wall|memory|peak|[0-9]+ ?MB\b|[0-9]+:[0-9]{2}:[0-9]{2}|done in [0-9]+ s|^[0-9a-z_]+ +[0-9]+ +[0-9]+ +[0-9a-f]{20}$' "$1"
}
for file in $( (cd "$a/flow/logs" && ls *.log; cd "$b/flow/logs" && ls *.log) | sort -u); do
  if [ -f "$a/flow/logs/$file" ] && [ -f "$b/flow/logs/$file" ]; then
    filter "$a/flow/logs/$file" > "$scratch/log_a"
    filter "$b/flow/logs/$file" > "$scratch/log_b"
    compare "logs/$file (run times out)" "$scratch/log_a" "$scratch/log_b"
  else
    compare "logs/$file" "$a/flow/logs/$file" "$b/flow/logs/$file"
  fi
done

# RELEASE 1.1
# The ECO's databases, netlists, layout and views, when either build holds
# them.
if [ -d "$a/eco" ] || [ -d "$b/eco" ]; then
  for file in 1_synth.odb 5_3_eco.odb 6_final.odb 6_final.v 6_final.def; do
    compare "eco/$file" "$a/eco/flow/$file" "$b/eco/flow/$file"
  done

  # The patched sources lie in the build folder, so the netlist's source
  # attributes give the path to it, which differs between checkouts.
  for side in a b; do
    folder=$a
    [ "$side" = b ] && folder=$b
    rm -f "$scratch/${side}_synth.v"
    [ -f "$folder/eco/flow/1_synth.v" ] && grep -v '(\* src = ' "$folder/eco/flow/1_synth.v" > "$scratch/${side}_synth.v"
  done
  compare "eco/1_synth.v (source paths out)" "$scratch/a_synth.v" "$scratch/b_synth.v"
  for file in 6_final.spef 6_final.gds; do
    rm -f "$scratch/a_$file" "$scratch/b_$file"
    undated "$a/eco/flow/$file" "$scratch/a_$file"
    undated "$b/eco/flow/$file" "$scratch/b_$file"
    compare "eco/$file (dates out)" "$scratch/a_$file" "$scratch/b_$file"
  done
  for file in $( (cd "$a/eco/views" 2>/dev/null && find . -type f; cd "$b/eco/views" 2>/dev/null && find . -type f) | sort -u); do
    case "$file" in
      *.gds|*.spef)
        name=$(basename "$file")
        rm -f "$scratch/a_$name" "$scratch/b_$name"
        undated "$a/eco/views/$file" "$scratch/a_$name"
        undated "$b/eco/views/$file" "$scratch/b_$name"
        compare "eco/views/${file#./} (dates out)" "$scratch/a_$name" "$scratch/b_$name" ;;
      *)
        compare "eco/views/${file#./}" "$a/eco/views/$file" "$b/eco/views/$file" ;;
    esac
  done
else
  echo "no ECO build in either folder, release 1.1 not compared"
fi

# RELEASES 1.2 AND 1.3
# The stage databases, netlists, layout and views of the 1.125 GHz grade
# (g1125) and of the compact derivative (compact), each when either build
# holds it. A build of a commit before a variant holds none of it, and then
# that variant is not compared.
for variant in g1125 compact; do
  if [ -d "$a/$variant" ] && [ ! -d "$b/$variant" ] || [ ! -d "$a/$variant" ] && [ -d "$b/$variant" ]; then
    echo "only one build holds $variant, it is not compared"
    continue
  elif [ ! -d "$a/$variant" ]; then
    echo "no $variant build in either folder, it is not compared"
    continue
  fi
  for stage in 1_synth 2_1_floorplan 2_2_macros 2_3_pins 2_4_pdn 3_2_place_gp 3_3_resized 3_4_detail \
               3_5_scan 4_1_cts 4_2_cts_repaired 5_1_grt 5_2_route 5_3_eco 6_final; do
    compare "$variant/$stage.odb" "$a/$variant/flow/$stage.odb" "$b/$variant/flow/$stage.odb"
  done
  for file in 5_1_grt.guide 6_final.v; do
    compare "$variant/$file" "$a/$variant/flow/$file" "$b/$variant/flow/$file"
  done
  for side in a b; do
    folder=$a
    [ "$side" = b ] && folder=$b
    rm -f "$scratch/${side}_synth.v"
    [ -f "$folder/$variant/flow/1_synth.v" ] && grep -v '(\* src = ' "$folder/$variant/flow/1_synth.v" > "$scratch/${side}_synth.v"
  done
  compare "$variant/1_synth.v (source paths out)" "$scratch/a_synth.v" "$scratch/b_synth.v"
  for file in 6_final.spef 6_final.gds; do
    rm -f "$scratch/a_$file" "$scratch/b_$file"
    undated "$a/$variant/flow/$file" "$scratch/a_$file"
    undated "$b/$variant/flow/$file" "$scratch/b_$file"
    compare "$variant/$file (dates out)" "$scratch/a_$file" "$scratch/b_$file"
  done
  for file in $( (cd "$a/$variant/views" 2>/dev/null && find . -type f; cd "$b/$variant/views" 2>/dev/null && find . -type f) | sort -u); do
    case "$file" in
      *.gds|*.spef)
        name=$(basename "$file")
        rm -f "$scratch/a_$name" "$scratch/b_$name"
        undated "$a/$variant/views/$file" "$scratch/a_$name"
        undated "$b/$variant/views/$file" "$scratch/b_$name"
        compare "$variant/views/${file#./} (dates out)" "$scratch/a_$name" "$scratch/b_$name" ;;
      *)
        compare "$variant/views/${file#./}" "$a/$variant/views/$file" "$b/$variant/views/$file" ;;
    esac
  done
done

echo "$equal equal, $differ differ or missing"
[ "$differ" -eq 0 ]
