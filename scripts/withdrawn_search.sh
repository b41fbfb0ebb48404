#!/usr/bin/env bash
# usage: scripts/withdrawn_search.sh [--if-built] FOLDER...
#   scripts/withdrawn_search.sh build/views build/abstract build/rsd_channel build/rsd_top \
#     --if-built build/handoff/rsd_channel --if-built build/handoff/rsd_top
# failing input: scripts/withdrawn_search.sh tests/cases/withdrawn_search
set -euo pipefail

cd "$(dirname "$0")/.."
shape=fakeram_256x64
python=${PYTHON_EXE:-/opt/eda/bin/python3}

# A folder after --if-built is searched like any other when it is there,
# and only noted when it is not (the hand-off exists after make handoff).
folders=()
while [ "$#" -gt 0 ]; do
  if [ "$1" = --if-built ]; then
    if [ "$#" -lt 2 ]; then
      echo "usage: scripts/withdrawn_search.sh [--if-built] FOLDER..."
      exit 2
    fi
    if [ -e "$2" ]; then
      folders+=("$2")
    else
      echo "withdrawn_search: $2 is not built, not searched"
    fi
    shift 2
  else
    folders+=("$1")
    shift
  fi
done
if [ "${#folders[@]}" -eq 0 ]; then
  echo "usage: scripts/withdrawn_search.sh [--if-built] FOLDER..."
  exit 2
fi

declare -A count=()
kinds=(netlist def lef list listed liberty gds odb)
for kind in "${kinds[@]}"; do
  count[$kind]=0
done
found=0
unreadable=0

hit() {
  echo "withdrawn_search: $shape found in $2 ($1)"
  found=$((found + 1))
}

search_text() {
  local kind=$1
  local file=$2
  count[$kind]=$((count[$kind] + 1))
  if [ ! -r "$file" ]; then
    echo "withdrawn_search: cannot read $file"
    unreadable=$((unreadable + 1))
  elif grep -a -q -F "$shape" "$file"; then
    hit "$kind" "$file"
  fi
}

gds_files=()
for folder in "${folders[@]}"; do
  if [ ! -d "$folder" ]; then
    echo "withdrawn_search: FAIL, $folder is not a folder"
    exit 1
  fi
  before=0
  for kind in "${kinds[@]}"; do
    before=$((before + count[$kind]))
  done
  gds_before=${#gds_files[@]}

  while IFS= read -r -d '' file; do
    case "$file" in
      *.v) search_text netlist "$file" ;;
      *.def) search_text def "$file" ;;
      *.lef) search_text lef "$file" ;;
      *.lib) search_text liberty "$file" ;;
      *.odb) search_text odb "$file" ;;
      *.gds|*.gds.gz) gds_files+=("$file") ;;
      *.list)
        search_text list "$file"

        # the views that a run-time list names
        while IFS= read -r view; do
          [ -n "$view" ] || continue
          search_text listed "$view"
        done < "$file"
        ;;
    esac
  done < <(find -L "$folder" -type f \( -name '*.v' -o -name '*.def' -o -name '*.lef' -o -name '*.lib' \
           -o -name '*.odb' -o -name '*.gds' -o -name '*.gds.gz' -o -name '*.list' \) -print0 | sort -z)

  after=0
  for kind in "${kinds[@]}"; do
    after=$((after + count[$kind]))
  done
  if [ "$after" -eq "$before" ] && [ "${#gds_files[@]}" -eq "$gds_before" ]; then
    echo "withdrawn_search: FAIL, $folder holds no netlist, DEF, LEF, view list, Liberty, GDS or database"
    exit 1
  fi
done

# cell names of each GDS as KLayout reads them
if [ "${#gds_files[@]}" -gt 0 ]; then
  if ! gds_report=$("$python" - "$shape" "${gds_files[@]}" <<'EOF'
import sys

import klayout.db

shape = sys.argv[1]
for path in sys.argv[2:]:
    layout = klayout.db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.each_cell()]
    matches = [name for name in names if shape in name]
    print('%s\t%d\t%s' % (path, len(names), ' '.join(matches)))
EOF
  ); then
    echo "withdrawn_search: FAIL, KLayout could not read the GDS files"
    exit 1
  fi
  while IFS=$'\t' read -r path cells matches; do
    count[gds]=$((count[gds] + 1))
    if [ "$cells" -eq 0 ]; then
      echo "withdrawn_search: $path holds no cell"
      unreadable=$((unreadable + 1))
    elif [ -n "$matches" ]; then
      hit gds "$path (cells $matches)"
    fi
  done <<< "$gds_report"
fi

total=0
for kind in "${kinds[@]}"; do
  total=$((total + count[$kind]))
done
echo "withdrawn_search: searched ${count[netlist]} netlists, ${count[def]} DEF, ${count[lef]} LEF," \
     "${count[list]} view lists naming ${count[listed]} views, ${count[liberty]} Liberty," \
     "${count[gds]} GDS, ${count[odb]} databases"
echo "withdrawn_search: searched ${folders[*]}"
echo "withdrawn_search: $found of $total files hold $shape"

if [ "$found" -gt 0 ]; then
  echo "withdrawn_search: FAIL"
  exit 1
fi
if [ "$unreadable" -gt 0 ]; then
  echo "withdrawn_search: FAIL, $unreadable files could not be read"
  exit 1
fi
echo "withdrawn_search: PASS"
