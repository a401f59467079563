/^Metal 5 /,/^END DIST$/d
