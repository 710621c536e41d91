#!/usr/bin/env bash
set -euo pipefail

[[ -d $1 ]] || { echo "broken_views: no views in $1"; exit 1; }
good=$(realpath "$1")
bad=$2
rm -rf "$bad"
mkdir -p "$bad"
ln -s "$good"/* "$bad/"

# no fast model
rm "$bad/ess_slice_ff.lib"

# slow model cut off halfway
rm "$bad/ess_slice_ss.lib"
head -c $(($(stat -c %s "$good/ess_slice_ss.lib") / 2)) "$good/ess_slice_ss.lib" > "$bad/ess_slice_ss.lib"

# functional constraints that source the sign-off tool's procedures
rm "$bad/ess_slice.func.sdc"
cp constraints/ess_slice.func.sdc "$bad/ess_slice.func.sdc"
