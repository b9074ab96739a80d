#!/bin/sh
# ----------------------------------------------------------------------
# run_proof.sh   One formal task with its verdict and time
# ----------------------------------------------------------------------

# run_proof.sh FOLDER NAME SBY TASK EXPECT LABEL
# EXPECT is pass for a proof, or the step at which a fault run must fail
folder=$1
name=$2
sby_file=$3
task=$4
expect=$5
label=$6

# Run
mkdir -p "$folder"
start=$(date +%s)
sby -f -d "$folder/$name" "$sby_file" "$task" > "$folder/$name.log" 2>&1
code=$?
seconds=$(($(date +%s) - start))

# Outcome
step=$(sed -n 's/.*failed assertion .* step \([0-9][0-9]*\)$/\1/p' "$folder/$name.log" | head -n 1)
case $code in
  0) if [ "$expect" = pass ]; then outcome="proved"; else outcome="no counterexample"; fi ;;
  2) outcome="counterexample at step ${step:-unknown}" ;;
  8) outcome="time-out" ;;
  *) outcome="error, return code $code" ;;
esac

# A proof must pass, and a fault run must fail at exactly its step
verdict=fail
if [ "$expect" = pass ]; then
  [ $code -eq 0 ] && verdict=pass
else
  [ $code -eq 2 ] && [ "$step" = "$expect" ] && verdict=pass
  [ $code -eq 2 ] && [ "$step" != "$expect" ] && outcome="$outcome, expected $expect"
fi

printf '%-4s  %-40s  %-32s  %4d s\n' "$verdict" "$label" "$outcome" "$seconds"
