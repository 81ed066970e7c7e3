# Command list of the running tool

# Print every command of every namespace, with the body of each proc
proc list_namespace {space} {
  foreach command [lsort [info commands ${space}::*]] {
    puts "command $command"
    if {[info procs $command] ne ""} {
      puts "body-begin $command"
      puts [info body $command]
      puts "body-end"
    }
  }
  foreach child [lsort [namespace children $space]] { list_namespace $child }
}
list_namespace ""

# Print the usage of every global command that has one
if {[info commands help] ne ""} {
  foreach command [lsort [info commands ::*]] {
    set name [string range $command 2 end]
    puts "help-begin $name"
    help $name
    puts "help-end"
  }
}
exit
