# Signed-off base of release 1.1: the commit whose make signoff_base signed it off, and its final DEF
commit 9c3a6b9
final_def_sha256 3b13d8f99d9d5f6417921d7d9f83e5b518a4e22446636deed712336aec4de1d6
