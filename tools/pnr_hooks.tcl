# the layout tool's tree builder spends skew on timing unless -max_skew bounds it
proc cts_tool_options {max_skew} {
  return [list -max_skew $max_skew]
}
