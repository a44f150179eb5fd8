#!/bin/bash
set -uo pipefail
openroad=${OPENROAD:-openroad}
loader=/lib64/ld-linux-x86-64.so.2
missing=0

cpu_field() {
  sed -n "s/^$1[[:space:]]*: //p" /proc/cpuinfo | head -n 1
}

# CPU
model=$(cpu_field "model name")
family=$(cpu_field "cpu family")
model_number=$(cpu_field "model")
stepping=$(cpu_field "stepping")
cores=$(nproc 2>/dev/null)
flags=" $(cpu_field flags) "
feature() {
  if [[ $flags == *" $1 "* ]]; then echo yes; else echo no; fi
}

# LIBM PATH
# glibc picks the FMA code of exp, log, pow, sin, cos and atan only when FMA
# and AVX2 are both usable after GLIBC_TUNABLES, and the FMA4 code on older
# AMD parts. The loader's own view is read, so a masked feature counts as
# absent.
libm=unknown
if diagnostics=$("$loader" --list-diagnostics 2>/dev/null); then
  active() {
    local value
    value=$(sed -n "s/^x86\.cpu_features\.features\[$1\]\.active\[$2\]=//p" <<< "$diagnostics")
    [ -n "$value" ] && (( (value >> $3) & 1 ))
  }
  if active 0x0 0x2 12 && active 0x1 0x1 5; then
    libm=fma
  elif active 0x2 0x2 16; then
    libm=fma4
  else
    libm=sse2
  fi
fi

# SOFTWARE
glibc=$(getconf GNU_LIBC_VERSION 2>/dev/null | awk '{print $2}')
openroad_version=$("$openroad" -version 2>/dev/null | tail -n 1 | sed "s/[[:space:]]*$//")

for value in "$model" "$family" "$model_number" "$stepping" "$cores" "$glibc" "$openroad_version"; do
  [ -n "$value" ] || missing=1
done
[ "$libm" != unknown ] || missing=1

echo "host cpu \"${model:-unknown}\" family ${family:-?} model ${model_number:-?} stepping ${stepping:-?}," \
  "cores ${cores:-?}, fma $(feature fma), avx2 $(feature avx2), avx512f $(feature avx512f)," \
  "libm $libm, glibc ${glibc:-unknown}, openroad ${openroad_version:-unknown}," \
  "tunables ${GLIBC_TUNABLES:-none}"
exit $missing
