#!/bin/sh
# ------------------------------------------------------------------
# stamp.sh   content hash of one stage's inputs
# ------------------------------------------------------------------
# The stamp is rewritten only when the hash changes, so that make
# redoes a stage for new content and never for a new date alone. An
# argument FILE@Section_name stands for one ruled section of a settings
# file, so that a stage waits only on the settings that it reads.
set -e
stamp=$1
shift

section() {
    awk -v want="$2" '
        { line[NR] = $0 }
        END {
            rule = "# ------------------------------------------------------------------"
            for (i = 1; i <= NR; i++) {
                if (line[i] == rule && line[i + 2] == rule && substr(line[i + 1], 1, 2) == "# ") {
                    inside = (substr(line[i + 1], 3) == want)
                    found += inside
                }
                if (inside) {
                    print line[i]
                }
            }
            if (!found) {
                exit 1
            }
        }' "$1"
}

for item in "$@"; do
    case $item in
        *@*)
            name=$(echo "${item#*@}" | tr _ ' ')
            section "${item%@*}" "$name" > /dev/null || { echo "stamp.sh: no section '$name' in ${item%@*}" >&2; exit 1; } ;;
    esac
done

hash=$(for item in "$@"; do
    printf '%s ' "$item"
    case $item in
        *@*)
            file=${item%@*}
            name=$(echo "${item#*@}" | tr _ ' ')
            section "$file" "$name" | sha1sum ;;
        *)
            sha1sum < "$item" ;;
    esac
done | sha1sum | cut -d' ' -f1)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
