# Sourced by the run scripts under tests/.
#
# design_files ROOT DESIGN LIST writes the RTL files that the design file DESIGN names, with
# paths from the project's root ROOT, and the cell and macro models of tb/models, one a line,
# into LIST. It prints the reason and returns 1 when the design file or a source is missing.
design_files() {
  local root=$1 design=$2 list=$3 file
  [ -f "$design" ] || { echo "no design file $design"; return 1; }
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" > "$list" \
    || { echo "design file $design unreadable"; return 1; }
  sed -i "s|^\([^/]\)|$root/\1|" "$list"
  ls "$root"/tb/models/*.sv >> "$list" || { echo "no cell models in $root/tb/models"; return 1; }
  while read -r file; do
    [ -f "$file" ] || { echo "no source $file"; return 1; }
  done < "$list"
}
