# Signed-off base of release 2.1: the commit that holds its RTL and flow, and its final DEF
commit f45c0e4
final_def_sha256 6ef085431eb8086926959120fc7edb389b9265c1f10c75bf316b2b9142654ad0
