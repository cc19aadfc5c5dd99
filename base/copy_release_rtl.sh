#!/bin/sh
# copies a release's own version of each RTL file that a later release changed, for the ECO chain:
#   base/copy_release_rtl.sh RELEASE COMMIT FILE...
# for example base/copy_release_rtl.sh 1.1 df25eea rtl/prach_axil.sv
set -e
release=$1
commit=$2
shift 2
folder=base/r$(echo "$release" | tr . _)
for file in "$@"; do
    mkdir -p "$folder/$(dirname "$file")"
    {
        echo "// $file of release $release (commit $commit), copied by base/copy_release_rtl.sh; do not edit"
        git show "$commit:$file"
    } > "$folder/$file"
done
