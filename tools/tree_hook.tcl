# the router's tree builder spends skew on timing unless it is bounded, by an option of its own
set cts_tool_options [list -max_skew $cts_max_skew]
