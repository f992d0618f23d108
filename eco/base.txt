# Signed-off base of release 1.2: the commit whose make signoff signed it off, and its final DEF
commit cf1b4c1
final_def_sha256 36b9c099b3f9f432311dfbb633adbda7ad905d16be5f6d8d60becd6af86506d4
