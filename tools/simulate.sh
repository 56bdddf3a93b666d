#!/bin/sh
# ----------------------------------------------------------------------------
# simulate.sh  Four-state simulation of a file list
# ----------------------------------------------------------------------------
top=$1
files=$2
shift 2

# Path delays and timing checks of the kit's cell models are off, since the
# checks judge logic only. Files without a timescale take the bench's.
# Further arguments are the level's defines.
exec poppy sim -f "$files" --top "$top" -nospecify --timescale 1ns/1ps "$@"
