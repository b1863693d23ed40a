# Prints the sections of flow/config.mk that one flow stage reads, so that the build can tell
# from their content whether the stage has to run again. want is a list such as |Placement|.
BEGIN {
  split("Sources and constraints|Macros|Corners|Synthesis|Floorplan|Placement|Clock tree|Global route|Detailed route and fill|Final report", names, "|")
  for (i in names) heading["# " names[i]] = 1
  # The lines ahead of the first section name the platform and the design
  on = index(want, "|Sources and constraints|") > 0
}
$0 in heading { on = index(want, "|" substr($0, 3) "|") > 0 }
on
