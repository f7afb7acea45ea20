#!/usr/bin/env bash
# ASAP7 kit without SLVT
set -euo pipefail
export LC_ALL=C
trap 'echo "setup_kit: FAIL, the command at line $LINENO failed" >&2' ERR

source_dir=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7
target_dir=${1:-build/kit/asap7}
work_dir=$target_dir.partial

# Files kept despite an SLVT name, which only the selftest sets, so that the refusal below must fail
keep=${KIT_KEEP:-}

slvt_file='(SLVT|_SL_|_SL\.)'
slvt_cell='[A-Za-z0-9_]+_ASAP7_75t_SL([^A-Za-z0-9_]|$)'
slvt_macro='^MACRO [A-Za-z0-9_]+_SL$'

kept() {
    [ -n "$keep" ] && [[ $1 == $keep ]]
}

# List files and links with their type and mode, relative to a folder
listing() {
    (cd "$1" && find . -mindepth 1 -printf '%y %m %P %l\n' | sort)
}

# Copy the platform afresh
echo "setup_kit: copying $source_dir"
[ -d "$source_dir" ] || { echo "setup_kit: FAIL, no platform in $source_dir" >&2; exit 1; }
rm -rf "$work_dir"
mkdir -p "$(dirname "$work_dir")"
cp -a "$source_dir" "$work_dir"

# Count the SLVT cells that the platform defines
lef_cells=$(cd "$source_dir" && find . -name '*.lef' -type f -exec grep -hE "$slvt_macro" {} + | sort -u | wc -l)
lib_cells=$(cd "$source_dir" && find . -name '*.lib*' -type f -exec zcat -f {} + \
    | grep -oE "cell *\( *\"?[A-Za-z0-9_]+_ASAP7_75t_SL\"? *\)" | tr -d ' "' | sort -u | wc -l)
gds_cells=$(cd "$source_dir" && find . -name '*.gds*' -type f -exec zcat -f {} + \
    | grep -aoE '[A-Za-z0-9_]+_ASAP7_75t_SL' | sort -u | wc -l)
all_cells=$(cd "$source_dir" && find . -type f -exec zcat -f {} + \
    | grep -aoE '[A-Za-z0-9_]+_ASAP7_75t_SL' | sort -u | wc -l)
echo "setup_kit: the platform has $all_cells SLVT cells ($lef_cells LEF macros, $lib_cells Liberty cells, $gds_cells GDS structures)"

# Remove SLVT libraries, views and maps
removed=()
while IFS= read -r file; do
    if kept "$file"; then
        echo "setup_kit: keeping $file (KIT_KEEP)"
        continue
    fi
    rm -f "$work_dir/$file"
    removed+=("$file")
done < <(cd "$work_dir" && find . -mindepth 1 \( -type f -o -type l \) -printf '%P\n' | grep -E "$slvt_file" | sort)
echo "setup_kit: removed ${#removed[@]} SLVT files"
printf 'setup_kit:   %s\n' "${removed[@]}"

# Strip SLVT macros from LEF files that mix threshold voltages
stripped=()
while IFS= read -r lef; do
    grep -qE "$slvt_macro" "$work_dir/$lef" || continue
    if kept "$lef"; then
        echo "setup_kit: keeping $lef unstripped (KIT_KEEP)"
        continue
    fi
    awk '
        /^MACRO [A-Za-z0-9_]+_SL$/ { skip = $2; next }
        skip != "" { if ($0 ~ "^END " skip "$") skip = ""; next }
        { print }
    ' "$work_dir/$lef" > "$work_dir/$lef.tmp"
    touch -r "$work_dir/$lef" "$work_dir/$lef.tmp"
    chmod --reference="$work_dir/$lef" "$work_dir/$lef.tmp"
    mv "$work_dir/$lef.tmp" "$work_dir/$lef"
    stripped+=("$lef")
done < <(cd "$work_dir" && find . -type f -name '*.lef' -printf '%P\n' | sort)
echo "setup_kit: stripped SLVT macros from ${#stripped[@]} LEF files"
printf 'setup_kit:   %s\n' "${stripped[@]}"

# Refuse a copy that still holds an SLVT file or names an SLVT cell in any view
failures=()
left_files=$(cd "$work_dir" && find . -mindepth 1 -printf '%P\n' | grep -cE "$slvt_file" || true)
[ "$left_files" -eq 0 ] || failures+=("$left_files SLVT files left")
left_views=0
while IFS= read -r file; do
    # grep -q would stop zcat early, and pipefail would then take the broken pipe for no match
    count=$(zcat -f "$work_dir/$file" | grep -acE "$slvt_cell" || true)
    if [ "$count" -ne 0 ]; then
        echo "setup_kit: $file still names SLVT cells" >&2
        left_views=$((left_views + 1))
    fi
done < <(cd "$work_dir" && find . -type f -printf '%P\n' | sort)
[ "$left_views" -eq 0 ] || failures+=("$left_views files naming SLVT cells")

# Compare the copy with the platform
# Nothing may differ but the removed files and the stripped LEF files, and these may only lose SLVT macro lines.
changed=0
expected=$(listing "$source_dir" | awk -v removed="$(printf '%s\n' "${removed[@]}")" '
    BEGIN { count = split(removed, names, "\n"); for (i = 1; i <= count; i++) gone[names[i]] = 1 }
    !($3 in gone) { print }')
if ! diff <(echo "$expected") <(listing "$work_dir") > "$work_dir.listing.diff"; then
    echo "setup_kit: the copy's files, links or modes differ from the platform's beyond the removals:" >&2
    head -20 "$work_dir.listing.diff" >&2
    changed=$((changed + 1))
fi
rm -f "$work_dir.listing.diff"
while IFS= read -r file; do
    cmp -s "$source_dir/$file" "$work_dir/$file" && continue
    if [[ " ${stripped[*]} " != *" $file "* ]]; then
        echo "setup_kit: $file differs from the platform's" >&2
        changed=$((changed + 1))
        continue
    fi
    added=$(diff "$source_dir/$file" "$work_dir/$file" | grep -c '^>' || true)
    lost=$(diff "$source_dir/$file" "$work_dir/$file" | grep -c '^<' || true)
    macro_lines=$(awk '
        /^MACRO [A-Za-z0-9_]+_SL$/ { skip = $2 }
        skip != "" { count++; if ($0 ~ "^END " skip "$") skip = "" }
        END { print count + 0 }
    ' "$source_dir/$file")
    if [ "$added" -ne 0 ] || [ "$lost" -ne "$macro_lines" ]; then
        echo "setup_kit: $file gained $added lines and lost $lost, not just its $macro_lines SLVT macro lines" >&2
        changed=$((changed + 1))
    fi
done < <(cd "$work_dir" && find . -type f -printf '%P\n' | sort)
[ "$changed" -eq 0 ] || failures+=("$changed other differences from the platform")

if [ ${#failures[@]} -ne 0 ]; then
    echo "setup_kit: FAIL, $(IFS=,; echo "${failures[*]}" | sed 's/,/, /g')" >&2
    exit 1
fi
echo "setup_kit: removed ${#removed[@]} files and $all_cells SLVT cells, nothing else differs from the platform"

# Replace the previous copy
rm -rf "$target_dir"
mv "$work_dir" "$target_dir"
echo "setup_kit: kit ready in $target_dir"
