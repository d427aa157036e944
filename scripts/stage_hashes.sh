#!/usr/bin/env bash
# Lists the sha256 of what each flow stage wrote: its database, and the DEF and Verilog netlist that
# OpenROAD writes from that database. Two builds of one commit are compared by their listings. This is
# a listing, not a check: a stage that is not built is listed as such.
#
#   stage_hashes.sh OUT LABEL:FILE...
#     OUT    folder for the DEF and netlist written from each database; it is emptied first
#     FILE   a stage's database (.odb), or a file listed by its own hash alone (synthesis netlist, GDS)
set -uo pipefail

[[ $# -ge 2 ]] || { echo "usage: stage_hashes.sh OUT LABEL:FILE..." >&2; exit 2; }
out=$1
shift
rm -rf "$out"
mkdir -p "$out"

hash() { sha256sum "$1" | cut -c1-16; }

printf '%-26s %-16s %-16s %-16s %s\n' stage file def netlist path
for entry in "$@"; do
    label=${entry%%:*}
    file=${entry#*:}
    if [[ ! -f $file ]]; then
        printf '%-26s %-16s %-16s %-16s %s\n' "$label" "not built" - - "$file"
        continue
    fi
    if [[ $file != *.odb ]]; then
        printf '%-26s %-16s %-16s %-16s %s\n' "$label" "$(hash "$file")" - - "$file"
        continue
    fi
    script=$out/$label.tcl
    cat > "$script" <<EOF
read_db $file
write_def $out/$label.def
write_verilog $out/$label.v
EOF
    if openroad -exit -no_init -no_splash -threads 1 "$script" > "$out/$label.log" 2>&1 \
        && [[ -f $out/$label.def && -f $out/$label.v ]]; then
        printf '%-26s %-16s %-16s %-16s %s\n' "$label" "$(hash "$file")" "$(hash "$out/$label.def")" \
            "$(hash "$out/$label.v")" "$file"
    else
        printf '%-26s %-16s %-16s %-16s %s\n' "$label" "$(hash "$file")" "unwritten" "unwritten" "$file"
    fi
done
