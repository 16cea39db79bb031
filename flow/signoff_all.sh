#!/bin/bash
# make signoff: the partition built through its views, then its whole sign-off run beside the top's
# build, then the top's whole sign-off run and the own checks. A failed step is listed and the rest
# still run, except that a level whose build failed is not signed off. Exit status 1 if any step
# failed. The own checks run first on their own; then their self-tests run beside the remaining
# own steps. Usage (from mk/signoff.mk):
#   flow/signoff_all.sh "PORT_BUILD_STEPS" "TOP_BUILD_STEPS" "OWN_FIRST" "OWN_BESIDE" "OWN_REST"
set -u
port_build=$1
top_build=$2
own_first=$3
own_beside=$4
own_rest=$5
mkdir -p build/signoff
steps=build/signoff/steps.txt
: > $steps
echo "make signoff at commit $(git describe --always --dirty), $(date -u '+%Y-%m-%d %H:%M:%S') UTC" | tee -a $steps

# run STEP: one make goal, its result and wall time in the steps file
run() {
  local start=$(date +%s) result
  echo "make signoff: $1 ($(date -u +%H:%M:%S))"
  if $MAKE "$1"; then result=pass; else result=FAIL; fi
  printf '%-18s %-5s %6d s\n' "$1" $result $(( $(date +%s) - start )) >> $steps
  [ $result = pass ]
}

port_ok=1
for step in $port_build; do
  run $step || port_ok=0
done

# the partition's sign-off run beside the top's build
if [ $port_ok = 1 ]; then
  run signoff-port > build/signoff/signoff-port.step.log 2>&1 &
  port_signoff=$!
else
  printf '%-18s %-5s %6s\n' signoff-port FAIL "(build failed)" >> $steps
  port_signoff=""
fi
top_ok=$port_ok
if [ $port_ok = 1 ]; then
  for step in $top_build; do
    run $step || top_ok=0
  done
else
  for step in $top_build; do
    printf '%-18s %-5s %6s\n' $step FAIL "(partition failed)" >> $steps
  done
fi
if [ -n "$port_signoff" ]; then
  wait $port_signoff
  cat build/signoff/signoff-port.step.log
fi
if [ $top_ok = 1 ]; then
  run signoff-top
else
  printf '%-18s %-5s %6s\n' signoff-top FAIL "(build failed)" >> $steps
fi
for step in $own_first; do
  run $step
done
# the self-tests beside the simulations, one log each
beside=""
for step in $own_beside; do
  run $step > build/signoff/$step.step.log 2>&1 &
  beside="$beside $!"
done
for step in $own_rest; do
  run $step
done
for job in $beside; do
  wait $job
done
for step in $own_beside; do
  cat build/signoff/$step.step.log
done

echo "make signoff ended $(date -u '+%Y-%m-%d %H:%M:%S') UTC" >> $steps
printf '\nmake signoff\n'
cat $steps
if grep -q ' FAIL ' $steps; then
  echo "some steps failed"
  exit 1
fi
echo "every step passed"
