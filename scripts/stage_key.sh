#!/usr/bin/env bash
# Rewrites a stage key only when its inputs' content changed.
# Usage: stage_key.sh KEY [NAME=VALUE ...] -- FILE ...
set -euo pipefail

if [[ $# -lt 2 ]]; then
    echo "usage: $0 KEY [NAME=VALUE ...] -- FILE ..." >&2
    exit 2
fi
key=$1
shift

settings=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    settings+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "$0: no '--' before the input files" >&2
    exit 2
fi
shift

# Hash the settings, then every file by name and content
digest=$(
    {
        for setting in "${settings[@]}"; do
            printf 'setting %s\n' "$setting"
        done
        for file in "$@"; do
            if [[ ! -f $file || ! -r $file ]]; then
                echo "$0: cannot read $file" >&2
                exit 1
            fi
            printf 'file %s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
        done
    } | sha256sum | cut -d' ' -f1
)

if [[ -f $key && $(cat "$key") == "$digest" ]]; then
    exit 0
fi
mkdir -p "$(dirname "$key")"
printf '%s\n' "$digest" > "$key.tmp"
mv "$key.tmp" "$key"
echo "$key: inputs changed"
