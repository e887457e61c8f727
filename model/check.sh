#!/bin/sh
# Check one size of a protocol model
# Usage: check.sh pass|fail MODEL NAME [CONSTANT=VALUE,...]
# BUILD, RUMUR, RUMUR_FLAGS, CC, CFLAGS and TIME_LIMIT come from the Makefile.

expect=$1
model=$2
name=$3
settings=${4:-}
out=$BUILD/$name

# set the constants of this size
cp $model.m $out.m
for setting in $(echo "$settings" | tr ',' ' '); do
	constant=${setting%%=*}
	value=${setting#*=}
	sed -i "s/^  $constant: .*;/  $constant: $value;/" $out.m
	grep -q "^  $constant: $value;" $out.m || { echo "models: $name: constant $constant not found"; exit 1; }
done
[ -n "$settings" ] && echo "models: $name: $model.m with $settings"

# generate, compile and run the checker
echo "models: $name: generating and compiling the checker"
$RUMUR $RUMUR_FLAGS --output $out.c $out.m || exit 1
$CC $CFLAGS -o $out $out.c -lpthread || exit 1
echo "models: $name: checking, limit $TIME_LIMIT s"
start=$(date +%s)
timeout $TIME_LIMIT $out > $out.log 2>&1
rc=$?
end=$(date +%s)
grep -E "states, .* rules fired" $out.log | tail -1
echo "models: $name: wall time $((end - start)) s, exit code $rc, log $out.log"

# judge the run
if [ $expect = pass ]; then
	if [ $rc -eq 124 ]; then echo "models: $name: FAIL (time limit)"; exit 1; fi
	if [ $rc -ne 0 ] || ! grep -q "No error found" $out.log; then
		grep -A3 "error trace for" $out.log
		echo "models: $name: FAIL"
		exit 1
	fi
	echo "models: $name: PASS"
else
	if [ $rc -eq 1 ] && grep -q "error trace for" $out.log; then
		grep -A2 "error trace for" $out.log | tail -1
		echo "models: $name: counterexample found"
	else
		echo "models: $name: FAIL (no counterexample, exit code $rc)"
		exit 1
	fi
fi
