# Signed-off base of release 2.1: the commit that holds its RTL and flow, and its final DEF
commit e9355f0
final_def_sha256 bcdd19fbedc37250c1bb52994e767fef7135a7bae3ba8d4d8600677ff91af443
