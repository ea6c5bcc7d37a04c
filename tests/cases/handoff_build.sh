#!/usr/bin/env bash
# Stand-in build folder for the hand-off check
set -eu

# Usage: handoff_build.sh FOLDER [PATH_TO_LEAVE_OUT ...]
# Every file holds only the head that the hand-off reads, so the folder is
# small and built in a moment. A named path is left out.
folder=$1
shift
leave_out=" $* "

# Write one file unless it is left out
put() {
    local path=$1
    if [[ "$leave_out" == *" $path "* ]]; then
        echo "stand-in: left out $path"
        return
    fi
    mkdir -p "$(dirname "$folder/$path")"
    cat > "$folder/$path"
}

for revision in "" eco/; do
    for level in s2ac_bank s2ac_top; do
        printf '\x00\x06\x00\x02\x02\x58' | put "$revision$level/6_final.gds"
        printf 'module %s (core_clk);\nendmodule\n' "$level" | put "$revision$level/6_final.v"
        printf '*SPEF "ieee 1481-1999"\n*DESIGN "%s"\n' "$level" | put "$revision$level/6_final.spef"
    done

    # Partition views
    printf 'VERSION 5.8 ;\nMACRO s2ac_bank\n  CLASS BLOCK ;\nEND s2ac_bank\n' | put "${revision}s2ac_bank/s2ac_bank.lef"
    for view in slow fast typical; do
        printf 'library (s2ac_bank_%s) {\n  cell ("s2ac_bank") {\n  }\n}\n' "$view" | put "${revision}s2ac_bank/s2ac_bank_$view.lib"
    done
done
echo "stand-in: wrote $folder"
