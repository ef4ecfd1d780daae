# A small picture of a level for the documents, from its DEF: reads LEFS and DEF, writes IMAGE WIDTH pixels wide
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width $::env(WIDTH) $::env(IMAGE)
