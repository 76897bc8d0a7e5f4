# Drops every fifth standard cell from a DEF's components, about the share of
# one lane, and leaves the rest of the file as it is.
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && /^ *- / && $3 !~ /^(TAPCELL|FILLER|DECAP|fakeram|fakeregfile)/ {
  if (++cells % 5 == 0) {
    skip = 1
  }
}
{
  if (!skip) {
    print
  }
  if (skip && /;[ \t]*$/) {
    skip = 0
  }
}
