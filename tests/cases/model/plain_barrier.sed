# plain_barrier.sed   Barrier that ignores the phase (deliberate test bug)
s/forall c: Part do top_in\[c\]\.ready & top_in\[c\]\.phase = released endforall/forall c: Part do top_in[c].ready endforall/
