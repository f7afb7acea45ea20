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

# Keep one file name of each cell library where KIT_ONE_RELEASE is 1: the release that sign-off reads
# The platform names its SIMPLE RVT library at FF twice, as release 211120 and release 250407, and the first name
# is a link to the second, so a corner that globs both reads the same tables twice. The other names are removed,
# and a kept name that links to a removed one becomes a copy of its file.
releases="AO=211120 INVBUF=220122 OA=211120 SEQ=220123 SIMPLE=211120"
older=()
resolved=()
if [ "${KIT_ONE_RELEASE:-0}" = 1 ]; then
    while IFS= read -r file; do
        name=$(basename "$file")
        [[ $name =~ ^asap7sc7p5t_([A-Z]+)_[A-Z]+_[A-Z]+_nldm_([0-9]+)\. ]] || continue
        family=${BASH_REMATCH[1]}
        release=${BASH_REMATCH[2]}
        wanted=$(tr ' ' '\n' <<< "$releases" | sed -n "s/^$family=//p")
        if [ -z "$wanted" ]; then
            echo "setup_kit: FAIL, no release named for the library family of $file" >&2
            exit 1
        fi
        [ "$release" = "$wanted" ] && continue
        if kept "$file"; then
            echo "setup_kit: keeping $file (KIT_KEEP)"
            continue
        fi
        older+=("$file")
    done < <(cd "$work_dir" && find . \( -type f -o -type l \) -name 'asap7sc7p5t_*_nldm_*' -printf '%P\n' | sort)
    while IFS= read -r link; do
        target=$(dirname "$link")/$(readlink "$work_dir/$link")
        [[ " ${older[*]} " == *" $target "* ]] || continue
        cp --remove-destination "$work_dir/$target" "$work_dir/$link"
        resolved+=("$link")
    done < <(cd "$work_dir" && find . -type l -name 'asap7sc7p5t_*_nldm_*' -printf '%P\n' | sort)
    for file in "${older[@]}"; do
        rm -f "$work_dir/$file"
        removed+=("$file")
    done
    echo "setup_kit: removed ${#older[@]} library files of other releases than $releases"
    printf 'setup_kit:   %s\n' "${older[@]}"
    echo "setup_kit: ${#resolved[@]} links to them replaced by copies of their files"
    printf 'setup_kit:   %s\n' "${resolved[@]}"
fi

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

# Refuse, where one release is asked for, a library that is left in several releases at one corner
if [ "${KIT_ONE_RELEASE:-0}" = 1 ]; then
    several=$(cd "$work_dir" && find . \( -type f -o -type l \) -name 'asap7sc7p5t_*_nldm_[0-9]*' -printf '%f\n' \
        | sed -E 's/_nldm_[0-9]+\..*$//' | sort | uniq -d | wc -l)
    [ "$several" -eq 0 ] || failures+=("$several libraries in several releases")
fi

# Compare the copy with the platform
# Nothing may differ but the removed files and the stripped LEF files, and these may only lose SLVT macro lines.
changed=0
expected=$(listing "$source_dir" | awk -v removed="$(printf '%s\n' "${removed[@]}")" \
    -v resolved="$(printf '%s\n' "${resolved[@]}")" '
    BEGIN {
        count = split(removed, names, "\n"); for (i = 1; i <= count; i++) gone[names[i]] = 1
        count = split(resolved, names, "\n"); for (i = 1; i <= count; i++) copied[names[i]] = 1
    }
    ($3 in copied) { print "f 644 " $3 " "; next }
    !($3 in gone) { print }' | sort)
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
