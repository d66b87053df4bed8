#!/bin/sh
# Four-state simulation of one bench from X: FILELIST TOP SEED
exec poppy sim -f "$1" --top "$2" --seed "$3" --threads 1
