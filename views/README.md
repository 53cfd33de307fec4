Hand-off views of `isolation_unit`, written by `make views` from `build/isolation_unit/6_final.odb`
(finish key fd0212df44d5). Do not edit them, run `make views` again.
