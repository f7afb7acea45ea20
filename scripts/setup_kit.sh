#!/usr/bin/env bash
# ASAP7 kit without SLVT
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7
target_dir=${1:-build/kit/asap7}
work_dir=$target_dir.partial

# Copy the platform afresh
echo "setup_kit: copying $source_dir"
rm -rf "$work_dir"
mkdir -p "$(dirname "$work_dir")"
cp -a "$source_dir" "$work_dir"

# Remove SLVT libraries, views and maps
removed=0
while IFS= read -r -d '' file; do
    rm -f "$file"
    removed=$((removed + 1))
done < <(find "$work_dir" -type f \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' \) -print0)
echo "setup_kit: removed $removed SLVT files"

# Strip SLVT macros from mixed LEF files
stripped=0
while IFS= read -r -d '' lef; do
    grep -qE '^MACRO [A-Za-z0-9_]+_SL$' "$lef" || continue
    awk '
        /^MACRO [A-Za-z0-9_]+_SL$/ { skip = $2; next }
        skip != "" { if ($0 ~ "^END " skip "$") skip = ""; next }
        { print }
    ' "$lef" > "$lef.tmp"
    mv "$lef.tmp" "$lef"
    stripped=$((stripped + 1))
done < <(find "$work_dir/lef" -type f -name '*.lef' -print0)
echo "setup_kit: stripped SLVT macros from $stripped LEF files"

# Refuse a copy that still holds an SLVT view or cell
left=$(find "$work_dir" -type f \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' \) | wc -l)
macros=$(grep -rhE '^MACRO [A-Za-z0-9_]+_SL$' "$work_dir/lef" | wc -l || true)
cells=0
for lib in "$work_dir"/lib/*/*.lib*; do
    count=$(zcat -f "$lib" | grep -cE 'cell *\( *"?[A-Za-z0-9_]+_SL"? *\)' || true)
    cells=$((cells + count))
done
if [ "$left" -ne 0 ] || [ "$macros" -ne 0 ] || [ "$cells" -ne 0 ]; then
    echo "setup_kit: FAIL, SLVT left: $left files, $macros LEF macros, $cells Liberty cells" >&2
    exit 1
fi

# Replace the previous copy
rm -rf "$target_dir"
mv "$work_dir" "$target_dir"
echo "setup_kit: kit ready in $target_dir"
