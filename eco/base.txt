# Signed-off base of release 1.3: the commit whose make signoff signed it off, and its final DEF
commit 210421e
final_def_sha256 85c859ab4bfba98712b24b74dc3b9606376e325778426eed8f5750d7722f230d
