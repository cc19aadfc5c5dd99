#!/bin/sh
# release 1.0's copy of each RTL file that a later release changes, for the ECO base
set -e
release=0fded33
for file in rtl/prach_axil.sv; do
    {
        echo "// $file of release 1.0 (commit $release), copied by base/copy_release_rtl.sh; do not edit"
        git show "$release:$file"
    } > "base/$file"
done
