#!/usr/bin/env bash
# Name each hand-off view that holds the sign-off tool's path or a build folder's path
# usage: check_view_paths.sh OUT_DIR SLICE_BUILD TOP_BUILD VIEW...
# Exit 0 when no view names one, 1 when some do (each is listed), 2 when the check cannot run.

set -u
if [ $# -lt 4 ]; then
    echo "usage: check_view_paths.sh OUT_DIR SLICE_BUILD TOP_BUILD VIEW..." >&2
    exit 2
fi
out=$1
slice=$2
top=$3
shift 3

# Each build folder as given and as its real path, resolved before any change of folder
patterns=(-e /opt/signoff)
for dir in "$slice" "$top"; do
    if ! real=$(realpath -e "$dir"); then
        echo "View paths: build folder $dir not found"
        exit 2
    fi
    patterns+=(-e "${dir%/}/" -e "$real")
done

files=()
for view in "$@"; do
    if [ ! -f "$out/$view" ]; then
        echo "View paths: view $view not found in $out"
        exit 2
    fi
    files+=("$out/$view")
done

named=$(grep -l -F "${patterns[@]}" "${files[@]}")
case $? in
    0) ;;
    1) echo "View paths: none of $# views names /opt/signoff or a build folder"
       exit 0 ;;
    *) echo "View paths: grep failed"
       exit 2 ;;
esac
for file in $named; do
    echo "View paths: ${file#"$out"/} names /opt/signoff or a build folder"
done
exit 1
