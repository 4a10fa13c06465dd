model-1: protocol models
========================

``make model`` ran the message model and the pipeline model with rumur on four
threads before the tracker and port RTL were fixed.

=========  ===========  ========  ========
model      states       time      result
=========  ===========  ========  ========
messages   367,230      6 s       no error
pipeline   3,382,568    132 s     no error
=========  ===========  ========  ========

Earlier versions of both models failed. The counterexamples changed the
specification in four places: a snoop during an outstanding read-back causes no
second read, start-up reads every line and seeds the line records from the
headers, the agent discards what it ordered before a link reset, and a snoop
merge never loads the write stage. The chapter "Protocol models" of the design
plan gives each trace and the bench case it became.

``make model-seeds`` applied 22 deliberate bugs to copies of the models, and
the checker stopped on each with the expected message. A configuration with a
second request line was stopped after 25 minutes and 43.5 million states
without an error, so competing grant merges are not model-checked.
